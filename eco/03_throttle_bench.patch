--- a/tb/snowcap_ctr_tb.sv
+++ b/tb/snowcap_ctr_tb.sv
@@ -23,6 +23,8 @@
   localparam int WORD_SEQ = 29;
 
   localparam int QUEUE_WORDS = 512;
+  localparam int ALMOST_FULL = QUEUE_WORDS - 16;
+  localparam int STATUS_THROTTLED = 2;
   localparam int SAMPLE_LIMIT = 1 << 18;
   localparam int QUIET_CYCLES = 64;
   localparam int FLOW_WINDOW = 256;
@@ -51,6 +53,7 @@
   localparam logic [3:0] EVENT_RACE_WRITE = 4'd7;
   localparam logic [3:0] EVENT_TIMED_WRITE = 4'd8;
   localparam logic [3:0] EVENT_TIMED_READ = 4'd9;
+  localparam logic [3:0] EVENT_THROTTLE = 4'd10;
 
   localparam logic [1:0] READY_ALWAYS = 2'd0;
   localparam logic [1:0] READY_RANDOM = 2'd1;
@@ -88,6 +91,7 @@
   localparam int CLEAR_RACE_OFFSET [RACE_STEPS] = '{15, 16, 17, 18, 19, 15, 16, 17, 18, 19};
   localparam int GRANT_EDGE = 4;
   localparam int RECORD_CYCLE = 25;
+  localparam int DECODE_EDGE = GRANT_EDGE - 1;
 
   logic clk;
   logic rst_n;
@@ -208,6 +212,9 @@
   bit level_check_busy;
   bit flow_busy;
   int flow_hold;
+  bit own_words;
+  int pop_cycle;
+  int pop_seen;
 
   // throughput window
   int window_start;
@@ -245,6 +252,8 @@
   task automatic conclude();
     $display("test %s: %0d samples accepted, %0d of %0d words delivered, %0d register accesses, %0d reads checked",
              test_name, accepted_count, delivered_total, expected_words.size(), reg_accesses, reg_reads_checked);
+    $display("THROTTLED judged against in_ready in %0d STATUS reads, %0d of them at a known cycle, %0d left open",
+             status_judged, status_exact, status_open);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -263,7 +272,7 @@
 
   // case files
   function automatic string case_path(string file);
-    return {"build/eco/src/tests/cases/", case_name, "/", file};
+    return {"build/throttle/src/tests/cases/", case_name, "/", file};
   endfunction
 
   function automatic int open_case_file(string file);
@@ -387,6 +396,8 @@
         core_reset_events++;
       end else if (kind == "reg_reset") begin
         item.kind = EVENT_REG_RESET;
+      end else if (kind == "throttle") begin
+        item.kind = EVENT_THROTTLE;
       end else begin
         fail($sformatf("events.txt: unknown event '%s'", kind));
         continue;
@@ -605,7 +616,7 @@
     if (monitor_segment != core_resets_done) begin
       monitor_segment <= core_resets_done;
       out_index <= segment_start(core_resets_done);
-    end else if (out_valid && out_ready && core_judged) begin
+    end else if (out_valid && out_ready && core_judged && !own_words) begin
       if (case_done || out_index >= segment_end(monitor_segment)) begin
         fail($sformatf("unexpected output word %08h (segment %0d)", out_data, monitor_segment));
       end else if (out_data !== expected_words[out_index]) begin
@@ -617,6 +628,7 @@
     end
     if (out_valid && out_ready) begin
       output_idle_cycles <= 0;
+      pop_seen <= core_cycle;
     end else if (output_idle_cycles < 1_000_000) begin
       output_idle_cycles <= output_idle_cycles + 1;
     end
@@ -624,7 +636,7 @@
     ready_random <= draw;
     case (ready_mode)
       READY_ALWAYS: out_ready <= 1'b1;
-      READY_BLOCKED: out_ready <= 1'b0;
+      READY_BLOCKED: out_ready <= core_cycle + 1 == pop_cycle;
       default: out_ready <= draw % 100 < ready_percent;
     endcase
   end
@@ -771,6 +783,9 @@
     end
     acknowledged = 1'b1;
     rdata = reg_rdata;
+    if (addr == ADDR_STATUS) begin
+      status_access(write, data, rdata);
+    end
     reg_req = 1'b0;
     waited = 0;
     while (reg_rst_n && reg_ack) begin
@@ -1059,15 +1074,31 @@
     return sample_total;
   endfunction
 
+  // the output held from sample count on, until the queue holds the input back
+  task automatic hold_output(input int count);
+    ready_mode = READY_BLOCKED;
+    input_limit = next_limit(count);
+    wait (ready_low_cycles >= QUIET_CYCLES || (accepted_count == input_limit && idle_cycles >= QUIET_CYCLES));
+    if (ready_low_cycles < QUIET_CYCLES) begin
+      fail($sformatf("the queue never held the input back after the throttle at sample %0d", count));
+      return;
+    end
+    $display("throttle at sample %0d: in_ready held low by the queue after sample %0d", count, accepted_count);
+    reg_align();
+  endtask
+
   task automatic run_case_stream();
     int count;
     bit quiet;
     bit trial_open;
+    bit held;
+    logic [1:0] mode;
     event_cursor = 0;
     while (event_cursor < case_events.size()) begin
       count = case_events[event_cursor].count;
       quiet = 1'b0;
       trial_open = 1'b0;
+      held = 1'b0;
       if (case_events[event_cursor].kind == EVENT_REG_RESET) begin
         run_reg_reset_event(count, event_cursor + 1 < case_events.size()
                                    && case_events[event_cursor + 1].count == count
@@ -1099,6 +1130,12 @@
           EVENT_STALL: begin
             wait (idle_cycles >= case_events[event_cursor].cycles);
           end
+          EVENT_THROTTLE: begin
+            mode = ready_mode;
+            hold_output(count);
+            quiet = 1'b1;
+            held = 1'b1;
+          end
           EVENT_CORE_RESET: begin
             if (trial_open) begin
               trial_end();
@@ -1127,6 +1164,9 @@
       if (trial_open) begin
         trial_end();
       end
+      if (held) begin
+        ready_mode = mode;
+      end
       input_limit = next_limit(count);
     end
     wait_accepted(sample_total);
@@ -1202,6 +1242,135 @@
     end
   end
 
+  // THROTTLED as in_ready shows it. Once in_ready has risen after a core reset, a low in_ready is
+  // the queue's doing, and the bit reads 1 from that very cycle. A clear decoded in cycle d
+  // leaves the bit set only if in_ready is still held low in cycle d + 1. A STATUS read whose
+  // decode cycle is known is judged exactly, another over the cycles in which it may have been
+  // decoded, and it is left open where those give both answers.
+  bit ready_since_reset;
+  int held_first[$];
+  int held_last[$];
+  int clear_first;
+  int clear_last;
+  int core_reset_cycle;
+  real clk_rise_ns;
+  real clk_step_ns;
+  real core_release_ns;
+  real port_reset_ns;
+  real status_request_ns;
+  bit decode_known;
+  int decode_first;
+  int decode_last;
+  int status_judged;
+  int status_exact;
+  int status_open;
+  int exact_cycle[$];
+  bit exact_bit[$];
+
+  always @(posedge clk) begin
+    clk_step_ns <= $realtime - clk_rise_ns;
+    clk_rise_ns <= $realtime;
+    if (rst_n && ready_since_reset && !in_ready) begin
+      if (held_last.size() == 0 || held_last[held_last.size() - 1] >= 0) begin
+        held_first.push_back(core_cycle);
+        held_last.push_back(-1);
+      end
+    end else if (held_last.size() > 0 && held_last[held_last.size() - 1] < 0) begin
+      held_last[held_last.size() - 1] = core_cycle - 1;
+    end
+    ready_since_reset <= rst_n && (ready_since_reset || in_ready);
+  end
+
+  always @(negedge rst_n) begin
+    core_reset_cycle = core_cycle;
+    clear_first = core_cycle;
+    clear_last = core_cycle;
+  end
+
+  always @(posedge rst_n) begin
+    core_release_ns = $realtime;
+  end
+
+  always @(negedge reg_rst_n) begin
+    port_reset_ns = $realtime;
+  end
+
+  // The request is decoded DECODE_EDGE clk edges after the reg_clk edge that takes it. This is
+  // not known when that edge falls on a clk edge, or when the port may still wait for the core's
+  // idle flag after the last acknowledge or either reset. The clk edges are timed as they come,
+  // since the simulator rounds the half period.
+  always @(posedge reg_clk) begin
+    real phase;
+    if (reg_req && !reg_req_seen) begin
+      phase = $realtime - clk_rise_ns;
+      status_request_ns = $realtime;
+      decode_known = rst_n && phase >= 0.05 && phase <= clk_step_ns - 0.05
+                     && $realtime - ack_fall_ns > SETTLED_REG_CYCLES * reg_clk_period_ns
+                     && $realtime - core_release_ns > SETTLED_REG_CYCLES * reg_clk_period_ns
+                     && reg_release_cycles >= SETTLED_REG_CYCLES;
+    end
+  end
+
+  function automatic bit held_between(int first, int last);
+    for (int i = held_first.size() - 1; i >= 0; i--) begin
+      if (held_last[i] >= 0 && held_last[i] < first) begin
+        return 1'b0;
+      end
+      if (held_first[i] <= last) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void status_access(bit write, logic [31:0] wdata, logic [31:0] rdata);
+    bit set;
+    bit clear;
+    string held_text;
+    decode_first = request_cycle + DECODE_EDGE;
+    decode_last = decode_first;
+    if (!decode_known || port_reset_ns >= status_request_ns) begin
+      decode_first = request_cycle + DECODE_EDGE - 1;
+      decode_last = ack_cycle - 1;
+    end
+
+    // a core reset met the access, which may then have been made on either side of it
+    if (core_reset_cycle >= request_cycle) begin
+      decode_first = core_reset_cycle;
+      decode_last = ack_cycle - 1;
+      if (write && wdata[STATUS_THROTTLED]) begin
+        clear_last = decode_last;
+      end
+      status_open += write ? 0 : 1;
+      return;
+    end
+
+    if (write) begin
+      if (wdata[STATUS_THROTTLED]) begin
+        clear_first = decode_first;
+        clear_last = decode_last;
+      end
+      return;
+    end
+    set = held_between(clear_last + 1, decode_first);
+    clear = !held_between(clear_first + 1, decode_last);
+    if (!set && !clear) begin
+      status_open++;
+      return;
+    end
+    status_judged++;
+    if (decode_first == decode_last) begin
+      status_exact++;
+      exact_cycle.push_back(decode_first);
+      exact_bit.push_back(rdata[STATUS_THROTTLED]);
+    end
+    if (rdata[STATUS_THROTTLED] !== set) begin
+      held_text = set ? "was" : "was not";
+      fail($sformatf("THROTTLED reads %b in a STATUS read decoded in cycles %0d to %0d, but in_ready %s held low by the queue after the last clear",
+                     rdata[STATUS_THROTTLED], decode_first, decode_last, held_text));
+    end
+  endfunction
+
   function automatic int race_offset(int trial);
     if (test_name == "seed_race") begin
       return SEED_RACE_OFFSET[trial % RACE_STEPS];
@@ -1966,9 +2135,61 @@
   endtask
 
   // test-specific parts
+
+  // waits for a free port whose last acknowledge is old enough for the next access to be decoded
+  // at a known cycle, unless another access takes the port first
+  task automatic port_settle();
+    reg_align();
+    while (host_busy || $realtime - ack_fall_ns <= (SETTLED_REG_CYCLES + 1.0) * reg_clk_period_ns) begin
+      reg_align();
+    end
+  endtask
+
+  task automatic status_expect(input bit throttled, input string when);
+    logic [31:0] data;
+    port_settle();
+    reg_read_word(ADDR_STATUS, data);
+    reg_reads_checked++;
+    if (data[STATUS_THROTTLED] !== throttled) begin
+      fail($sformatf("THROTTLED reads %b %s", data[STATUS_THROTTLED], when));
+    end
+  endtask
+
+  task automatic report_fill();
+    int fall;
+    int earlier;
+    int later;
+    if (held_first.size() == 0) begin
+      return;
+    end
+    fall = held_first[0];
+    earlier = -1;
+    later = -1;
+    foreach (exact_cycle[i]) begin
+      if (exact_cycle[i] < fall) begin
+        earlier = i;
+      end else if (later < 0) begin
+        later = i;
+      end
+    end
+    if (earlier < 0 || later < 0) begin
+      fail("no STATUS read at a known cycle on each side of the fall of in_ready");
+      return;
+    end
+    $display("in_ready held low by the queue from cycle %0d: THROTTLED %b in the read decoded %0d cycles before, %b in the read decoded %0d cycles after",
+             fall, exact_bit[earlier], fall - exact_cycle[earlier], exact_bit[later], exact_cycle[later] - fall);
+  endtask
+
   task automatic check_backpressure_level();
     logic [31:0] level;
-    wait (ready_low_cycles >= QUIET_CYCLES || accepted_count >= sample_total);
+    logic [31:0] status;
+
+    // STATUS read over and over while the queue fills, each read judged by the reference alone
+    while (ready_low_cycles < QUIET_CYCLES && accepted_count < sample_total) begin
+      port_settle();
+      reg_read_word(ADDR_STATUS, status);
+      reg_reads_checked++;
+    end
     if (ready_low_cycles < QUIET_CYCLES) begin
       fail("the queue never filled enough to lower in_ready");
       ready_mode = READY_RANDOM;
@@ -1982,7 +2203,17 @@
     if (level > QUEUE_WORDS || level < QUEUE_WORDS * 3 / 4) begin
       fail($sformatf("QUEUE_LEVEL %0d while the queue holds back the input", level));
     end
+    status_expect(1'b1, "with the queue holding the input back");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    status_expect(1'b1, "after a clear while the queue is almost full");
+    report_fill();
     ready_mode = READY_RANDOM;
+
+    wait (ready_low_cycles == 0);
+    repeat (QUIET_CYCLES) @(posedge clk);
+    reg_align();
+    reg_write_word(ADDR_STATUS, 32'h4);
+    status_expect(1'b0, "after a clear once the queue has drained");
     level_check_busy = 1'b0;
   endtask
 
@@ -2002,6 +2233,218 @@
     ready_mode = READY_RANDOM;
   endtask
 
+  // Trials on bursts of the bench's own, every carrier at once, with the output held. The queue
+  // is taken to one word below its almost-full level, and the next slot then fills it in a cycle
+  // that the bench places against a STATUS access of known decode cycle. Their words are never
+  // compared, and a core reset drops them.
+  localparam int TRIAL_WORDS = 50;
+  localparam int TRIAL_WRONG_TAG = 2;
+
+  // every address one bit away from STATUS, less SEED_POST and the descriptor memory, where a
+  // write acts
+  localparam int NEAR_STATUS = 10;
+  localparam logic [11:0] NEAR_STATUS_ADDR [NEAR_STATUS] = '{12'h000, 12'h003, 12'h006, 12'h00A, 12'h022,
+                                                             12'h042, 12'h082, 12'h102, 12'h202, 12'h802};
+
+  int trial_base;
+  int trial_filling;
+  int fill_delay;
+
+  task automatic throttle_fill();
+    logic [31:0] config_word;
+    int carriers;
+    int positions;
+    int carrier;
+    int word;
+    int i;
+    core_reset_assert();
+    reset_release_core(CORE_RESET_SETTLE + 8);
+    repeat (8) reg_align();
+    reg_read_word(ADDR_CONFIG, config_word);
+    carriers = int'(config_word[3:0]);
+    positions = 2 * carriers;
+    for (carrier = 0; carrier < carriers; carrier++) begin
+      reg_write_word(descriptor_addr(16 * carrier, 0), {20'h00001, 12'(TRIAL_WORDS)});
+      reg_write_word(descriptor_addr(16 * carrier, 1), 32'h8000_0000);
+      reg_write_word(descriptor_addr(16 * carrier + 1, 0), '0);
+      reg_write_word(descriptor_addr(16 * carrier + 1, 1), '0);
+    end
+
+    // The frame starts with the first sample, and the bursts in round 1. Word w comes from the
+    // slot of carrier w % carriers in data round w / carriers.
+    word = ALMOST_FULL - 1;
+    trial_base = accepted_count;
+    trial_filling = positions * (1 + int'(config_word[13:8]) + word / carriers) + 2 * (word % carriers) + 1;
+    for (i = 0; i <= trial_filling; i++) begin
+      sample_word[trial_base + i] = {3'b000, i == 0, i == TRIAL_WRONG_TAG ? 4'hF : 4'((i % positions) % carriers), 24'h0};
+    end
+    input_limit = trial_base + trial_filling;
+    wait_quiet();
+    reg_align();
+    reg_read_expect(ADDR_QUEUE_LEVEL, ALMOST_FULL - 1, "QUEUE_LEVEL one word below almost full");
+    reg_read_expect(ADDR_STATUS, 32'h3, "STATUS with the queue one word below almost full");
+  endtask
+
+  // the filling sample, offered so that it is taken in the given cycle
+  task automatic offer_filling(input int cycle);
+    wait (core_cycle >= cycle - 1);
+    @(negedge clk);
+    if (core_cycle != cycle - 1) begin
+      fail($sformatf("filling sample offered too late for cycle %0d", cycle));
+    end
+    input_limit = trial_base + trial_filling + 1;
+  endtask
+
+  // core cycle seen by a reg_clk rise at time rise, and whether the rise keeps 0.2 ns clear of
+  // every clk edge
+  function automatic int rise_cycle(real rise);
+    return core_cycle + int'($floor((rise - clk_rise_ns) / clk_step_ns));
+  endfunction
+
+  function automatic bit rise_clear(real rise);
+    real phase;
+    phase = rise - clk_rise_ns - clk_step_ns * $floor((rise - clk_rise_ns) / clk_step_ns);
+    return phase >= 0.2 && phase <= clk_step_ns - 0.2;
+  endfunction
+
+  task automatic check_decode(input int planned, input string what);
+    if (!decode_known || decode_first != planned) begin
+      fail($sformatf("%s decoded in cycles %0d to %0d, planned for cycle %0d", what, decode_first, decode_last, planned));
+    end
+  endtask
+
+  // a STATUS read decoded in the cycle in which in_ready falls, or in the cycle before
+  task automatic read_across_fill(input bit early);
+    int rises;
+    real rise;
+    int decode;
+    int accept;
+    int fall;
+    logic [31:0] data;
+    logic [31:0] expected;
+    repeat (8) reg_align();
+    rises = 0;
+    rise = $realtime + reg_clk_period_ns / 2.0;
+    decode = rise_cycle(rise) + DECODE_EDGE;
+    accept = decode + int'(early) - fill_delay;
+    while (!rise_clear(rise) || accept < core_cycle + 2) begin
+      rises++;
+      rise = rise + reg_clk_period_ns;
+      decode = rise_cycle(rise) + DECODE_EDGE;
+      accept = decode + int'(early) - fill_delay;
+    end
+    fork
+      offer_filling(accept);
+    join_none
+    repeat (rises) @(negedge reg_clk);
+    reg_read_word(ADDR_STATUS, data);
+    reg_reads_checked++;
+    check_decode(decode, "STATUS read against the fall of in_ready");
+    wait (accepted_count > trial_base + trial_filling && ready_low_cycles >= QUIET_CYCLES);
+    fall = held_first[held_first.size() - 1];
+    if (accept_cycle[trial_base + trial_filling] != accept || fall != accept + fill_delay) begin
+      fail($sformatf("filling sample taken in cycle %0d and in_ready held low from cycle %0d, planned %0d and %0d",
+                     accept_cycle[trial_base + trial_filling], fall, accept, accept + fill_delay));
+    end
+    expected = early ? 32'h3 : 32'h7;
+    if (data !== expected) begin
+      fail($sformatf("STATUS read decoded %0d cycles before in_ready fell gave %08h, expected %08h", fall - decode, data, expected));
+    end
+    $display("STATUS read decoded %0d cycles before in_ready fell: %08h", fall - decode, data);
+  endtask
+
+  // a clear decoded one or two cycles after the pop that takes the queue below almost full
+  task automatic clear_across_drain(input int delay);
+    int rises;
+    real rise;
+    int decode;
+    int rose;
+    repeat (8) reg_align();
+    if (!out_valid) begin
+      fail("no word waiting to be popped");
+    end
+    rises = 0;
+    rise = $realtime + reg_clk_period_ns / 2.0;
+    decode = rise_cycle(rise) + DECODE_EDGE;
+    while (!rise_clear(rise) || decode - delay < core_cycle + 2) begin
+      rises++;
+      rise = rise + reg_clk_period_ns;
+      decode = rise_cycle(rise) + DECODE_EDGE;
+    end
+    pop_cycle = decode - delay;
+    repeat (rises) @(negedge reg_clk);
+    reg_write_word(ADDR_STATUS, 32'h4);
+    check_decode(decode, "STATUS clear against the pop");
+    wait (core_cycle > pop_cycle);
+    if (pop_seen != pop_cycle) begin
+      fail($sformatf("word popped in cycle %0d, planned %0d", pop_seen, pop_cycle));
+    end
+    pop_cycle = -1;
+    wait (in_ready);
+    repeat (2) @(negedge clk);
+    rose = held_last[held_last.size() - 1] + 1;
+    $display("STATUS clear decoded %0d cycles after the pop to %0d words, in_ready high from %0d cycles after it",
+             delay, ALMOST_FULL - 1, rose - (decode - delay));
+  endtask
+
+  task automatic throttle_trials();
+    logic [1:0] mode;
+    int bubbles;
+    int accept;
+    int i;
+    logic [31:0] data;
+    bit acknowledged;
+    mode = ready_mode;
+    bubbles = bubble_percent;
+    ready_mode = READY_BLOCKED;
+    bubble_percent = 0;
+    own_words = 1'b1;
+
+    // the delay from the filling sample to in_ready, and clears on both sides of the drain
+    throttle_fill();
+    accept = core_cycle + 4;
+    offer_filling(accept);
+    wait (accepted_count > trial_base + trial_filling && ready_low_cycles >= QUIET_CYCLES);
+    fill_delay = held_first[held_first.size() - 1] - accept_cycle[trial_base + trial_filling];
+    $display("in_ready held low by the queue %0d cycles after the filling sample", fill_delay);
+    reg_align();
+    reg_read_expect(ADDR_QUEUE_LEVEL, ALMOST_FULL, "QUEUE_LEVEL with the queue almost full");
+    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS with the queue almost full");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS after a clear at the almost-full level");
+    clear_across_drain(1);
+    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS after a clear decoded one cycle after the pop");
+
+    // The queue no longer sets the bit, so only a write that clears it can take it away.
+    reg_write_word(ADDR_STATUS, 32'h1);
+    reg_read_expect(ADDR_STATUS, 32'h6, "STATUS after a write of bit 0 alone");
+    for (i = 0; i < NEAR_STATUS; i++) begin
+      reg_write_word(NEAR_STATUS_ADDR[i], 32'h4);
+    end
+    reg_access(1'b0, ADDR_STATUS, 32'h4, data, acknowledged);
+    reg_read_expect(ADDR_STATUS, 32'h6, "STATUS after writes of bit 2 to other addresses and a read carrying it");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    reg_read_expect(ADDR_STATUS, 32'h2, "STATUS after a clear once the queue has drained");
+
+    // a read in the cycle before in_ready falls, and bit 2 cleared alone as the queue drains
+    throttle_fill();
+    read_across_fill(1'b1);
+    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS with the queue almost full");
+    clear_across_drain(2);
+    reg_read_expect(ADDR_STATUS, 32'h3, "STATUS after a clear decoded two cycles after the pop");
+
+    // a read in the cycle in which in_ready falls, and a core reset with the queue almost full
+    throttle_fill();
+    read_across_fill(1'b0);
+    core_reset_assert();
+    reset_release_core(CORE_RESET_SETTLE + 8);
+    reg_read_expect(ADDR_STATUS, '0, "STATUS in the first access after a core reset with the queue almost full");
+
+    ready_mode = mode;
+    bubble_percent = bubbles;
+    own_words = 1'b0;
+  endtask
+
   task automatic core_reset_sweep();
     int trial;
     int phase;
@@ -2091,6 +2534,25 @@
     level_check_busy = 1'b0;
     flow_busy = 1'b0;
     flow_hold = SAMPLE_LIMIT;
+    own_words = 1'b0;
+    pop_cycle = -1;
+    pop_seen = -1;
+    ready_since_reset = 1'b0;
+    clear_first = 0;
+    clear_last = 0;
+    core_reset_cycle = 0;
+    clk_rise_ns = 0.0;
+    clk_step_ns = 0.0;
+    core_release_ns = 0.0;
+    port_reset_ns = 0.0;
+    status_request_ns = 0.0;
+    decode_known = 1'b0;
+    decode_first = 0;
+    decode_last = 0;
+    status_judged = 0;
+    status_exact = 0;
+    status_open = 0;
+    fill_delay = 0;
     stream_running = 1'b0;
     background_busy = 1'b0;
     accepted_count = 0;
@@ -2331,6 +2793,7 @@
     case (test_name)
       "workload": report_workload();
       "core_reset": begin
+        throttle_trials();
         core_reset_sweep();
         check_posts_after_reset();
       end
--- a/design.json
+++ b/design.json
@@ -32,7 +32,7 @@
     "top": "snowcap_ctr_tb",
     "files": ["tb/snowcap_ctr_tb.sv"],
     "inc": [],
-    "data": ["tests/cases", "build/eco/src/tests/cases"],
+    "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
