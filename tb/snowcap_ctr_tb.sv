`timescale 1ns/1ps

module snowcap_ctr_tb;

  localparam logic [31:0] ID_VALUE = 32'h534E_4354;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h003;
  localparam logic [11:0] ADDR_SEED_PHASE = 12'h010;
  localparam logic [11:0] ADDR_SEED_FREQ = 12'h011;
  localparam logic [11:0] ADDR_SEED_POST = 12'h012;
  localparam logic [11:0] ADDR_ENTRY = 12'h200;
  localparam logic [11:0] ADDR_DESCRIPTOR = 12'h400;
  localparam logic [11:0] ADDR_RESULT = 12'h600;
  localparam logic [11:0] ADDR_PREAMBLE = 12'h800;

  localparam int WORD_DESC = 21;
  localparam int WORD_PHASE = 8;
  localparam int WORD_FREQ = 9;
  localparam int WORD_ACK = 11;
  localparam int WORD_STATE = 16;
  localparam int WORD_SEED_PHASE = 27;
  localparam int WORD_SEED_FREQ = 28;
  localparam int WORD_SEQ = 29;

  localparam int QUEUE_WORDS = 512;
  localparam int ALMOST_FULL = QUEUE_WORDS - 16;
  localparam int STATUS_THROTTLED = 2;
  localparam int SAMPLE_LIMIT = 1 << 18;
  localparam int QUIET_CYCLES = 64;
  localparam int FLOW_WINDOW = 256;
  localparam int RESET_POST_TRIALS = 10;
  parameter int ERROR_LIMIT = 10;

  // burst control never reads rows at or above 16 * 12, so these are free for reset trials
  localparam int SPARE_ROW_FIRST = 248;
  localparam int SPARE_ROWS = 8;

  localparam int CORE_RESET_SETTLE = 5;
  localparam int REG_RESET_SETTLE = 4;
  localparam int ACK_WINDOW = 6;
  localparam int ACK_TIMEOUT = 400;
  localparam int STUCK_LIMIT = 20000;
  localparam int REG_RESET_LEAD = 48;
  localparam int RESET_PHASES = 15;

  localparam logic [3:0] EVENT_WRITE = 4'd0;
  localparam logic [3:0] EVENT_READ = 4'd1;
  localparam logic [3:0] EVENT_STALL = 4'd2;
  localparam logic [3:0] EVENT_CORE_RESET = 4'd3;
  localparam logic [3:0] EVENT_REG_RESET = 4'd4;
  localparam logic [3:0] EVENT_FLOW_WRITE = 4'd5;
  localparam logic [3:0] EVENT_FLOW_READ = 4'd6;
  localparam logic [3:0] EVENT_RACE_WRITE = 4'd7;
  localparam logic [3:0] EVENT_TIMED_WRITE = 4'd8;
  localparam logic [3:0] EVENT_TIMED_READ = 4'd9;
  localparam logic [3:0] EVENT_THROTTLE = 4'd10;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_BLOCKED = 2'd2;

  typedef struct packed {
    int count;
    logic [3:0] kind;
    logic [11:0] addr;
    logic [31:0] data;
    int cycles;
  } case_event_t;

  // delays from the interrupted request to the reset, spread over a whole handshake
  localparam real RESET_PHASE_NS [RESET_PHASES] = '{0.0, 6.8, 15.9, 26.7, 38.2, 51.6, 65.3, 80.9,
                                                    97.4, 114.1, 133.5, 152.8, 175.2, 198.6, 226.3};

  // race launches, in samples after the raced slot's own sample, then at the next reg_clk
  // fall. A seed post must reach port 2 after cycle 2 of the slot and by its write-back in
  // cycle 22, so the steps cover that span. A descriptor write must not reach the memory
  // before the fetch's read in cycle 5. Steps 1 and 2 reach it inside the fetch, and step 3
  // just after the write-back, which still has the same outcome.
  localparam int RACE_STEPS = 10;
  localparam int POSITIONS = 20;
  localparam int SEED_WRITEBACK = 22;
  localparam int FETCH_WRITEBACK = 8;
  localparam int FETCH_RAISE_LAST = 3;
  localparam int SEED_RACE_OFFSET [RACE_STEPS] = '{0, 1, 3, 4, 6, 7, 9, 10, 12, 13};
  localparam int DESC_RACE_OFFSET [RACE_STEPS] = '{1, 2, 3, 1, 2, 3, 1, 2, 3, 1};

  // A clear raised at a reg_clk fall is taken at the next reg_clk rise and granted four clk
  // edges later, after two synchronizer flops and the decode. The record of a burst is written
  // in cycle 25 of its last slot, so clears raised 15 to 19 samples after that slot's sample
  // are granted just before, in, or just after the cycle of the record.
  localparam int CLEAR_RACE_OFFSET [RACE_STEPS] = '{15, 16, 17, 18, 19, 15, 16, 17, 18, 19};
  localparam int GRANT_EDGE = 4;
  localparam int RECORD_CYCLE = 25;
  localparam int DECODE_EDGE = GRANT_EDGE - 1;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic in_valid;
  logic in_ready;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [3:0] in_carrier;
  logic in_frame;
  logic out_valid;
  logic out_ready;
  logic [31:0] out_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  snowcap_ctr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_carrier(in_carrier),
    .in_frame(in_frame),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  int seed;
  real clk_period_ns;
  real reg_clk_period_ns;
  int bubble_percent;
  int ready_percent;
  logic [1:0] ready_mode;
  bit measure_throughput;

  // case contents
  logic [31:0] sample_word [SAMPLE_LIMIT];
  int sample_total;
  case_event_t case_events[$];
  case_event_t flow_events[$];
  case_event_t race_events[$];
  case_event_t timed_events[$];
  int descriptor_rows[$];
  logic [63:0] descriptor_words[$];
  logic [31:0] expected_words[$];
  int segment_first[$];
  logic [11:0] final_addr[$];
  logic [31:0] final_value[$];
  int record_count[$];
  int record_row[$];
  logic [63:0] record_word[$];
  int core_reset_events;

  // bench state
  int errors;
  int reg_accesses;
  int reg_reads_checked;
  logic [31:0] input_random;
  logic [31:0] ready_random;
  logic [31:0] choice_random;
  int accepted_count;
  int input_limit;
  int idle_cycles;
  int stuck_cycles;
  int ready_low_cycles;
  int out_index;
  int delivered_total;
  int monitor_segment;
  int core_resets_done;
  int output_idle_cycles;
  bit case_done;
  int core_reset_cycles;
  int reg_reset_cycles;
  int core_reset_reg_cycles;
  int reg_release_cycles;
  bit core_judged;
  bit reg_judged;
  bit ack_owed;
  bit reg_req_seen;
  bit reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  logic [44:0] reg_request_seen;
  logic [63:0] spare_word [SPARE_ROWS];
  int reset_trials;
  logic [31:0] descriptor_low_held;
  logic [63:0] host_descriptor [int];
  logic [31:0] entry_value [int];
  bit stream_running;
  bit background_busy;
  bit host_busy;
  bit level_check_busy;
  bit flow_busy;
  int flow_hold;
  bit own_words;
  int pop_cycle;
  int pop_seen;

  // throughput window
  int window_start;
  int window_end;
  bit window_armed;
  bit window_open;
  bit window_done;
  int window_cycles;
  int window_samples;
  real window_start_ns;
  real window_end_ns;

  // side access, left running across a reset
  bit side_busy;
  bit side_acknowledged;
  logic [31:0] side_rdata;
  bit side_write;
  bit side_hold;
  logic [11:0] side_addr;
  logic [31:0] side_wdata;

  // reporting
  event run_over;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  task automatic conclude();
    $display("test %s: %0d samples accepted, %0d of %0d words delivered, %0d register accesses, %0d reads checked",
             test_name, accepted_count, delivered_total, expected_words.size(), reg_accesses, reg_reads_checked);
    $display("THROTTLED judged against in_ready in %0d STATUS reads, %0d of them at a known cycle, %0d left open",
             status_judged, status_exact, status_open);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
    @(run_over);
  endtask

  function automatic logic [31:0] shuffle(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // case files
  function automatic string case_path(string file);
    return {"build/throttle/src/tests/cases/", case_name, "/", file};
  endfunction

  function automatic int open_case_file(string file);
    int fd;
    fd = $fopen(case_path(file), "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", case_path(file)));
    end
    return fd;
  endfunction

  function automatic bit data_line(string line);
    int i;
    for (i = 0; i < line.len(); i++) begin
      if (line[i] == "/") begin
        return 1'b0;
      end
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_samples();
    int fd;
    int i;
    fd = open_case_file("samples.hex");
    if (fd == 0) begin
      return;
    end
    $fclose(fd);
    for (i = 0; i < SAMPLE_LIMIT; i++) begin
      sample_word[i] = '1;
    end
    $readmemh(case_path("samples.hex"), sample_word);
    sample_total = 0;
    while (sample_total < SAMPLE_LIMIT && sample_word[sample_total][31] == 1'b0) begin
      sample_total++;
    end
    if (sample_total == SAMPLE_LIMIT) begin
      fail("samples.hex is longer than the bench holds");
    end
  endtask

  task automatic load_descriptors();
    int fd;
    string line;
    int row;
    logic [63:0] word;
    fd = open_case_file("descriptors.txt");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", row, word) != 2) begin
        fail($sformatf("descriptors.txt: cannot read '%s'", line));
        continue;
      end
      descriptor_rows.push_back(row);
      descriptor_words.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic load_events();
    int fd;
    string line;
    string kind;
    int count;
    int fields;
    int cycles;
    logic [31:0] addr;
    logic [31:0] data;
    case_event_t item;
    fd = open_case_file("events.txt");
    if (fd == 0) begin
      return;
    end
    core_reset_events = 0;
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) begin
        continue;
      end
      item = '0;
      fields = $sscanf(line, "%d %s", count, kind);
      item.count = count;
      if (fields != 2) begin
        fail($sformatf("events.txt: cannot read '%s'", line));
        continue;
      end
      if (kind == "write" || kind == "read" || kind == "flow_write" || kind == "flow_read" || kind == "race_write"
          || kind == "timed_write" || kind == "timed_read") begin
        case (kind)
          "write": item.kind = EVENT_WRITE;
          "read": item.kind = EVENT_READ;
          "flow_write": item.kind = EVENT_FLOW_WRITE;
          "race_write": item.kind = EVENT_RACE_WRITE;
          "timed_write": item.kind = EVENT_TIMED_WRITE;
          "timed_read": item.kind = EVENT_TIMED_READ;
          default: item.kind = EVENT_FLOW_READ;
        endcase
        fields = $sscanf(line, "%d %s %h %h", count, kind, addr, data);
        if (fields != 4) begin
          fail($sformatf("events.txt: cannot read '%s'", line));
        end
        item.addr = addr[11:0];
        item.data = data;
      end else if (kind == "stall") begin
        item.kind = EVENT_STALL;
        fields = $sscanf(line, "%d %s %d", count, kind, cycles);
        if (fields != 3) begin
          fail($sformatf("events.txt: cannot read '%s'", line));
        end
        item.cycles = cycles;
      end else if (kind == "core_reset") begin
        item.kind = EVENT_CORE_RESET;
        core_reset_events++;
      end else if (kind == "reg_reset") begin
        item.kind = EVENT_REG_RESET;
      end else if (kind == "throttle") begin
        item.kind = EVENT_THROTTLE;
      end else begin
        fail($sformatf("events.txt: unknown event '%s'", kind));
        continue;
      end
      if (item.count > sample_total) begin
        fail($sformatf("events.txt: event at %0d is beyond the last sample", item.count));
      end
      if (item.kind inside {EVENT_FLOW_WRITE, EVENT_FLOW_READ}) begin
        if (flow_events.size() > 0 && item.count < flow_events[$].count) begin
          fail($sformatf("events.txt: flow access at %0d comes after one at %0d", item.count, flow_events[$].count));
        end
        flow_events.push_back(item);
        continue;
      end
      if (item.kind inside {EVENT_TIMED_WRITE, EVENT_TIMED_READ}) begin
        if (timed_events.size() > 0 && item.count < timed_events[$].count) begin
          fail($sformatf("events.txt: timed access at %0d comes after one at %0d", item.count, timed_events[$].count));
        end
        timed_events.push_back(item);
        continue;
      end
      if (item.kind == EVENT_RACE_WRITE) begin
        if (race_events.size() > 0 && item.count <= race_events[$].count) begin
          fail($sformatf("events.txt: race write at %0d comes after one at %0d", item.count, race_events[$].count));
        end
        race_events.push_back(item);
        continue;
      end
      if (case_events.size() > 0 && item.count < case_events[$].count) begin
        fail($sformatf("events.txt: event at %0d comes after one at %0d", item.count, case_events[$].count));
      end
      case_events.push_back(item);
    end
    $fclose(fd);
  endtask

  task automatic load_symbols();
    int fd;
    string line;
    int segment;
    logic [31:0] word;
    fd = open_case_file("symbols.txt");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %h", segment, word) != 2) begin
        fail($sformatf("symbols.txt: cannot read '%s'", line));
        continue;
      end
      if (segment < segment_first.size() - 1) begin
        fail($sformatf("symbols.txt: segment %0d after segment %0d", segment, segment_first.size() - 1));
      end
      while (segment_first.size() <= segment) begin
        segment_first.push_back(expected_words.size());
      end
      expected_words.push_back(word);
    end
    $fclose(fd);
    while (segment_first.size() <= core_reset_events + 1) begin
      segment_first.push_back(expected_words.size());
    end
    if (segment_first.size() > core_reset_events + 2) begin
      fail("symbols.txt has more segments than events.txt has core resets");
    end
  endtask

  task automatic load_final_reads(string file);
    int fd;
    string line;
    logic [11:0] addr;
    logic [31:0] value;
    fd = open_case_file(file);
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", addr, value) != 2) begin
        fail($sformatf("%s: cannot read '%s'", file, line));
        continue;
      end
      final_addr.push_back(addr);
      final_value.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_records();
    int fd;
    string line;
    int count;
    int row;
    logic [63:0] word;
    fd = open_case_file("records.txt");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %h %h", count, row, word) != 3) begin
        fail($sformatf("records.txt: cannot read '%s'", line));
        continue;
      end
      record_count.push_back(count);
      record_row.push_back(row);
      record_word.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    load_samples();
    load_descriptors();
    load_events();
    load_symbols();
    load_records();
    load_final_reads("results.txt");
    load_final_reads("entries.txt");
    load_final_reads("preambles.txt");
    $display("case %s: %0d samples, %0d descriptors, %0d events, %0d flow accesses, %0d race writes, %0d words in %0d segments, %0d records, %0d final reads",
             case_name, sample_total, descriptor_rows.size(), case_events.size(), flow_events.size(), race_events.size(),
             expected_words.size(), core_reset_events + 1, record_count.size(), final_addr.size());
  endtask

  function automatic int segment_end(int segment);
    if (segment + 1 < segment_first.size()) begin
      return segment_first[segment + 1];
    end
    return expected_words.size();
  endfunction

  function automatic int segment_start(int segment);
    if (segment < segment_first.size()) begin
      return segment_first[segment];
    end
    return expected_words.size();
  endfunction

  // input gaps: from sample gap_first on, every sample at gap_place of each gap_period waits until
  // the input has been idle for gap_cycles cycles
  int gap_first;
  int gap_period;
  int gap_place;
  int gap_cycles;
  int round_hold;
  bit input_stopped;

  function automatic bit gap_done(int index, int idle);
    if (gap_cycles == 0 || index < gap_first || (index - gap_first) % gap_period != gap_place) begin
      return 1'b1;
    end
    return idle >= gap_cycles;
  endfunction

  // channelizer
  always @(posedge clk) begin
    logic taken;
    int next_index;
    int idle_now;
    logic [31:0] draw;
    taken = in_valid && in_ready;
    if (taken) begin
      accepted_count <= accepted_count + 1;
      idle_cycles <= 0;
    end else if (idle_cycles < 1_000_000) begin
      idle_cycles <= idle_cycles + 1;
    end
    next_index = accepted_count + (taken ? 1 : 0);
    idle_now = taken ? 0 : idle_cycles + 1;
    draw = shuffle(input_random);
    input_random <= draw;
    if (!in_valid || in_ready) begin
      if (next_index < input_limit && next_index < flow_hold && next_index < round_hold && !input_stopped
          && gap_done(next_index, idle_now) && draw % 100 >= bubble_percent) begin
        in_valid <= 1'b1;
        in_frame <= sample_word[next_index][28];
        in_carrier <= sample_word[next_index][27:24];
        in_i <= sample_word[next_index][23:12];
        in_q <= sample_word[next_index][11:0];
      end else begin
        in_valid <= 1'b0;
      end
    end
    if (in_valid && !in_ready && rst_n) begin
      stuck_cycles <= stuck_cycles + 1;
    end else begin
      stuck_cycles <= 0;
    end
    if (in_ready) begin
      ready_low_cycles <= 0;
    end else if (ready_low_cycles < 1_000_000) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
    if (stuck_cycles == STUCK_LIMIT) begin
      fail($sformatf("in_ready low for %0d cycles with a sample waiting", STUCK_LIMIT));
      conclude();
    end
  end

  // throughput window
  always @(posedge clk) begin
    logic taken;
    taken = in_valid && in_ready;
    if (window_armed && !window_open && !window_done && accepted_count >= window_start) begin
      window_open <= 1'b1;
      window_start_ns <= $realtime;
      window_cycles <= 1;
      window_samples <= taken ? 1 : 0;
    end
    if (window_open) begin
      window_cycles <= window_cycles + 1;
      window_samples <= window_samples + (taken ? 1 : 0);
      if (!in_ready) begin
        fail("in_ready fell inside the measured window");
      end
      if (accepted_count + (taken ? 1 : 0) >= window_end) begin
        window_open <= 1'b0;
        window_done <= 1'b1;
        window_end_ns <= $realtime;
      end
    end
  end

  // decoder
  always @(posedge clk) begin
    logic [31:0] draw;
    if (monitor_segment != core_resets_done) begin
      monitor_segment <= core_resets_done;
      out_index <= segment_start(core_resets_done);
    end else if (out_valid && out_ready && core_judged && !own_words) begin
      if (case_done || out_index >= segment_end(monitor_segment)) begin
        fail($sformatf("unexpected output word %08h (segment %0d)", out_data, monitor_segment));
      end else if (out_data !== expected_words[out_index]) begin
        fail($sformatf("output word %0d of segment %0d is %08h, expected %08h", out_index - segment_start(monitor_segment),
                       monitor_segment, out_data, expected_words[out_index]));
      end
      out_index <= out_index + 1;
      delivered_total <= delivered_total + 1;
    end
    if (out_valid && out_ready) begin
      output_idle_cycles <= 0;
      pop_seen <= core_cycle;
    end else if (output_idle_cycles < 1_000_000) begin
      output_idle_cycles <= output_idle_cycles + 1;
    end
    draw = shuffle(ready_random);
    ready_random <= draw;
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_BLOCKED: out_ready <= core_cycle + 1 == pop_cycle;
      default: out_ready <= draw % 100 < ready_percent;
    endcase
  end

  // reset age on both clocks
  always @(posedge clk) begin
    if (rst_n) begin
      core_reset_cycles <= 0;
    end else if (core_reset_cycles < 1_000_000) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end
    if (core_reset_cycles >= CORE_RESET_SETTLE) begin
      core_judged <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_reset_cycles <= 0;
    end else if (reg_reset_cycles < 1_000_000) begin
      reg_reset_cycles <= reg_reset_cycles + 1;
    end
    if (rst_n) begin
      core_reset_reg_cycles <= 0;
    end else if (core_reset_reg_cycles < 1_000_000) begin
      core_reset_reg_cycles <= core_reset_reg_cycles + 1;
    end
    if (!reg_rst_n) begin
      reg_release_cycles <= 0;
    end else if (reg_release_cycles < 1_000_000) begin
      reg_release_cycles <= reg_release_cycles + 1;
    end
    if (reg_reset_cycles >= REG_RESET_SETTLE) begin
      reg_judged <= 1'b1;
    end
  end

  // stream protocol
  assert property (@(posedge clk) disable iff (!core_judged)
      in_valid && !in_ready |=> in_valid && $stable({in_frame, in_carrier, in_i, in_q}))
    else fail("input sample withdrawn or changed before it was taken");

  assert property (@(posedge clk) disable iff (!core_judged || !rst_n)
      out_valid && !out_ready |=> out_valid && $stable(out_data))
    else fail("output word withdrawn or changed before it was taken");

  // at most one word every two cycles, whatever out_ready does
  assert property (@(posedge clk) disable iff (!core_judged || !rst_n)
      out_valid && out_ready |=> !(out_valid && out_ready))
    else fail($sformatf("output words %08h and %08h taken in consecutive cycles", $past(out_data), out_data));

  assert property (@(posedge clk) disable iff (!core_judged)
      core_reset_cycles >= CORE_RESET_SETTLE |-> !in_ready && !out_valid)
    else fail("in_ready or out_valid high during a core reset");

  assert property (@(posedge clk) disable iff (!core_judged || core_reset_cycles > 0)
      !$isunknown({in_ready, out_valid}) && (!out_valid || !$isunknown(out_data)))
    else fail("unknown value on the stream outputs");

  // register port protocol
  always @(posedge reg_clk) begin
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
    reg_rdata_seen <= reg_rdata;
    reg_request_seen <= {reg_write, reg_addr, reg_wdata};
    if (!reg_rst_n) begin
      ack_owed <= 1'b0;
    end else if (reg_req && (!reg_req_seen || reg_reset_cycles > 0)) begin
      ack_owed <= 1'b1;
    end else if (reg_ack && !reg_ack_seen) begin
      ack_owed <= 1'b0;
    end
    // the port synchronizer may assert its reset a few edges after a short pulse has already ended
    if (reg_judged && reg_rst_n && reg_release_cycles >= REG_RESET_SETTLE) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack && !reg_ack_seen && !ack_owed) begin
        fail("reg_ack rose with no request waiting");
      end
      if (reg_ack && !reg_ack_seen && core_reset_reg_cycles >= ACK_WINDOW) begin
        fail("register request acknowledged by a core in reset");
      end
      if (!reg_ack && reg_ack_seen && reg_req_seen) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && reg_ack_seen && !reg_write && reg_rdata !== reg_rdata_seen) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_req && !reg_req_seen && reg_ack) begin
        fail("reg_req raised while reg_ack was still high");
      end
      if (reg_req && reg_req_seen && {reg_write, reg_addr, reg_wdata} != reg_request_seen) begin
        fail("register request changed while reg_req was high");
      end
    end
  end

  assert property (@(posedge reg_clk) disable iff (!reg_judged)
      reg_reset_cycles >= REG_RESET_SETTLE |-> !reg_ack)
    else fail("reg_ack high during a register-port reset");

  // register port host
  task automatic reg_align();
    @(negedge reg_clk);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acknowledged, input bit hold = 1'b0);
    int waited;
    acknowledged = 1'b0;
    rdata = '0;
    while (host_busy) begin
      @(negedge reg_clk);
    end
    if (!reg_rst_n) begin
      return;
    end
    host_busy = 1'b1;

    // a short port reset can end before its synchronizer clears reg_ack
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail("reg_ack stays high with no request");
        conclude();
      end
    end

    reg_addr = addr;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_accesses++;
    waited = 0;
    while ((reg_rst_n || hold) && !(reg_ack && reg_rst_n)) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of %03h", write ? "write" : "read", addr));
        conclude();
      end
    end
    if (!reg_rst_n) begin
      host_busy = 1'b0;
      return;
    end
    acknowledged = 1'b1;
    rdata = reg_rdata;
    if (addr == ADDR_STATUS) begin
      status_access(write, data, rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_rst_n && reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after %s of %03h", write ? "write" : "read", addr));
        conclude();
      end
    end
    host_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, addr, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of %03h lost", addr));
    end
    if (addr[11:9] == 3'b010) begin
      note_descriptor_write(addr, data);
    end
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    bit acknowledged;
    reg_access(1'b0, addr, '0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of %03h lost", addr));
    end
  endtask

  task automatic reg_read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    reg_reads_checked++;
    if (data !== expected) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  function automatic logic [11:0] descriptor_addr(int row, int half);
    return ADDR_DESCRIPTOR + 12'(2 * row + half);
  endfunction

  function automatic logic [11:0] result_addr(int row, int half);
    return ADDR_RESULT + 12'(2 * row + half);
  endfunction

  function automatic bit is_result(logic [11:0] addr);
    return addr[11:9] == 3'b011;
  endfunction

  // data symbols promised by the descriptors the host writes
  int promised_symbols;

  function automatic void note_descriptor_write(logic [11:0] addr, logic [31:0] data);
    if (addr[0] == 1'b0) begin
      descriptor_low_held = data;
    end else begin
      host_descriptor[int'(addr[8:1])] = {data, descriptor_low_held};
      if (data[31]) begin
        promised_symbols += int'(descriptor_low_held[11:0]);
      end
    end
  endfunction

  task automatic side_access_start(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                   input bit hold);
    side_hold = hold;
    side_write = write;
    side_addr = addr;
    side_wdata = data;
    side_busy = 1'b1;
    side_acknowledged = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        bit acknowledged;
        reg_access(side_write, side_addr, side_wdata, rdata, acknowledged, side_hold);
        side_rdata = rdata;
        side_acknowledged = acknowledged;
        side_busy = 1'b0;
      end
    join_none
  endtask

  task automatic side_access_wait();
    wait (!side_busy);
  endtask

  function automatic logic [63:0] spare_pattern();
    logic [31:0] high;
    choice_random = shuffle(choice_random);
    high = choice_random;
    choice_random = shuffle(choice_random);
    return {1'b0, high[30:0], choice_random};
  endfunction

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    wait (core_reset_cycles >= CORE_RESET_SETTLE);
    core_resets_done++;
  endtask

  task automatic reg_reset_assert(input bit hold);
    reg_rst_n = 1'b0;
    if (!hold) begin
      reg_req = 1'b0;
    end
  endtask

  task automatic reset_release_core(input int low_cycles);
    wait (core_reset_cycles >= low_cycles);
    reg_align();
    rst_n = 1'b1;
  endtask

  task automatic reset_release_reg(input int low_cycles);
    wait (reg_reset_cycles >= low_cycles);
    reg_align();
    reg_rst_n = 1'b1;
  endtask

  // reset trials with an access left running
  bit trial_core_side;
  bit trial_hold;
  bit trial_write;
  int trial_row;
  logic [63:0] trial_old_word;
  logic [63:0] trial_new_word;

  task automatic trial_stage(input bit core_side, input int trial, input bit stage_write, input bit hold);
    trial_core_side = core_side;
    trial_hold = core_side || hold;
    trial_write = stage_write && (trial % 2 == 1);
    trial_row = (trial / 2) % SPARE_ROWS;
    trial_old_word = spare_word[trial_row];
    trial_new_word = spare_pattern();
    reg_align();
    if (trial_write) begin
      reg_write_word(descriptor_addr(SPARE_ROW_FIRST + trial_row, 0), trial_new_word[31:0]);
    end
  endtask

  task automatic trial_launch();
    if (trial_write) begin
      side_access_start(1'b1, descriptor_addr(SPARE_ROW_FIRST + trial_row, 1), trial_new_word[63:32], trial_hold);
    end else begin
      side_access_start(1'b0, ADDR_ID, '0, trial_hold);
    end
  endtask

  task automatic trial_begin(input bit core_side, input int trial, input bit stage_write, input bit hold = 1'b0);
    trial_stage(core_side, trial, stage_write, hold);
    trial_launch();
  endtask

  task automatic trial_reset_after(input int trial);
    #(RESET_PHASE_NS[(trial / 2) % RESET_PHASES]);
    if (trial_core_side) begin
      rst_n = 1'b0;
    end else begin
      reg_reset_assert(trial_hold);
    end
  endtask

  task automatic trial_end();
    logic [31:0] low;
    logic [31:0] high;
    side_access_wait();
    if (trial_hold && !side_acknowledged) begin
      fail($sformatf("register access held through a %s reset never acknowledged", trial_core_side ? "core" : "register-port"));
    end
    if (!trial_write) begin
      if (side_acknowledged && side_rdata !== ID_VALUE) begin
        fail($sformatf("read of ID across a %s reset gave %08h", trial_core_side ? "core" : "register-port", side_rdata));
      end
      return;
    end
    reg_read_word(descriptor_addr(SPARE_ROW_FIRST + trial_row, 0), low);
    reg_read_word(descriptor_addr(SPARE_ROW_FIRST + trial_row, 1), high);
    reg_reads_checked += 2;
    if ({high, low} === trial_new_word) begin
      spare_word[trial_row] = trial_new_word;
    end else if (trial_hold && side_acknowledged) begin
      fail($sformatf("descriptor write held through a %s reset left %016h, expected %016h",
                     trial_core_side ? "core" : "register-port", {high, low}, trial_new_word));
      spare_word[trial_row] = {high, low};
    end else if ({high, low} === trial_old_word && !side_acknowledged) begin
      spare_word[trial_row] = trial_old_word;
    end else begin
      fail($sformatf("descriptor write across a %s reset left %016h (old %016h, new %016h)",
                     trial_core_side ? "core" : "register-port", {high, low}, trial_old_word, trial_new_word));
      spare_word[trial_row] = {high, low};
    end
  endtask

  function automatic int reg_pulse_cycles(int trial);
    case (trial % 4)
      0: return 2;
      1: return 3;
      2: return 5;
      default: return 7;
    endcase
  endfunction

  task automatic write_spare_rows();
    int row;
    for (row = 0; row < SPARE_ROWS; row++) begin
      spare_word[row] = spare_pattern();
      reg_write_word(descriptor_addr(SPARE_ROW_FIRST + row, 0), spare_word[row][31:0]);
      reg_write_word(descriptor_addr(SPARE_ROW_FIRST + row, 1), spare_word[row][63:32]);
    end
  endtask

  task automatic check_spare_rows(input string when);
    int row;
    for (row = 0; row < SPARE_ROWS; row++) begin
      reg_read_expect(descriptor_addr(SPARE_ROW_FIRST + row, 0), spare_word[row][31:0], when);
      reg_read_expect(descriptor_addr(SPARE_ROW_FIRST + row, 1), spare_word[row][63:32], when);
    end
  endtask

  // case stream
  task automatic wait_accepted(input int count);
    if (input_limit < count) begin
      input_limit = count;
    end
    wait (accepted_count >= count);
  endtask

  task automatic wait_quiet();
    wait (idle_cycles >= QUIET_CYCLES && accepted_count == input_limit);
  endtask

  task automatic run_event_access(input case_event_t item);
    if (item.kind == EVENT_WRITE) begin
      reg_write_word(item.addr, item.data);
    end else begin
      reg_read_expect(item.addr, item.data, $sformatf("event read after sample %0d", item.count));
    end
  endtask

  task automatic run_core_reset_event(input int count);
    int trial;
    trial = reset_trials++;
    if (side_busy) begin
      side_access_wait();
    end
    wait_accepted(count > 4 + trial % 24 ? count - 4 - trial % 24 : 0);
    trial_begin(1'b1, trial, 1'b0);
    wait_accepted(count);
    core_reset_assert();
    if (event_cursor + 1 >= case_events.size() || case_events[event_cursor + 1].count != count) begin
      input_limit = next_limit(count);
    end
    reset_release_core(CORE_RESET_SETTLE + 8 + trial % 16);
  endtask

  task automatic run_reg_reset_event(input int count, input bit quiet_after);
    int trial;
    trial = reset_trials++;
    wait_accepted(count > REG_RESET_LEAD ? count - REG_RESET_LEAD : 0);
    input_limit = count;
    trial_begin(1'b0, trial, 1'b1);
    trial_reset_after(trial);
    wait (accepted_count >= count);
    if (quiet_after) begin
      wait_quiet();
    end
    reset_release_reg(reg_pulse_cycles(trial));
  endtask

  int event_cursor;

  function automatic int next_limit(int count);
    int i;
    for (i = event_cursor; i < case_events.size(); i++) begin
      if (case_events[i].count > count) begin
        return case_events[i].count;
      end
    end
    return sample_total;
  endfunction

  // the output held from sample count on, until the queue holds the input back
  task automatic hold_output(input int count);
    ready_mode = READY_BLOCKED;
    input_limit = next_limit(count);
    wait (ready_low_cycles >= QUIET_CYCLES || (accepted_count == input_limit && idle_cycles >= QUIET_CYCLES));
    if (ready_low_cycles < QUIET_CYCLES) begin
      fail($sformatf("the queue never held the input back after the throttle at sample %0d", count));
      return;
    end
    $display("throttle at sample %0d: in_ready held low by the queue after sample %0d", count, accepted_count);
    reg_align();
  endtask

  task automatic run_case_stream();
    int count;
    bit quiet;
    bit trial_open;
    bit held;
    logic [1:0] mode;
    event_cursor = 0;
    while (event_cursor < case_events.size()) begin
      count = case_events[event_cursor].count;
      quiet = 1'b0;
      trial_open = 1'b0;
      held = 1'b0;
      if (case_events[event_cursor].kind == EVENT_REG_RESET) begin
        run_reg_reset_event(count, event_cursor + 1 < case_events.size()
                                   && case_events[event_cursor + 1].count == count
                                   && case_events[event_cursor + 1].kind inside {EVENT_WRITE, EVENT_READ});
        trial_open = 1'b1;
        quiet = 1'b1;
        event_cursor++;
      end else if (case_events[event_cursor].kind == EVENT_CORE_RESET) begin
        run_core_reset_event(count);
        trial_open = 1'b1;
        quiet = 1'b1;
        event_cursor++;
      end else begin
        wait_accepted(count);
      end
      while (event_cursor < case_events.size() && case_events[event_cursor].count == count) begin
        case (case_events[event_cursor].kind)
          EVENT_WRITE, EVENT_READ: begin
            if (!quiet) begin
              wait_quiet();
              reg_align();
              quiet = 1'b1;
            end
            if (side_busy) begin
              side_access_wait();
            end
            run_event_access(case_events[event_cursor]);
          end
          EVENT_STALL: begin
            wait (idle_cycles >= case_events[event_cursor].cycles);
          end
          EVENT_THROTTLE: begin
            mode = ready_mode;
            hold_output(count);
            quiet = 1'b1;
            held = 1'b1;
          end
          EVENT_CORE_RESET: begin
            if (trial_open) begin
              trial_end();
              trial_open = 1'b0;
            end
            core_reset_assert();
            reset_release_core(CORE_RESET_SETTLE + 8);
            quiet = 1'b1;
          end
          default: begin
            if (trial_open) begin
              trial_end();
              trial_open = 1'b0;
            end
            trial_begin(1'b0, reset_trials, 1'b1);
            trial_reset_after(reset_trials);
            reset_trials++;
            wait_quiet();
            reset_release_reg(REG_RESET_SETTLE);
            trial_open = 1'b1;
            quiet = 1'b1;
          end
        endcase
        event_cursor++;
      end
      if (trial_open) begin
        trial_end();
      end
      if (held) begin
        ready_mode = mode;
      end
      input_limit = next_limit(count);
    end
    wait_accepted(sample_total);
  endtask

  // accesses while samples flow, each group answered before the input passes its window
  task automatic run_flow_accesses();
    int cursor;
    int count;
    case_event_t item;
    cursor = 0;
    while (cursor < flow_events.size()) begin
      count = flow_events[cursor].count;
      wait (accepted_count >= count);
      flow_hold = count + FLOW_WINDOW;
      while (cursor < flow_events.size() && flow_events[cursor].count == count) begin
        item = flow_events[cursor];
        reg_align();
        if (item.kind == EVENT_FLOW_WRITE) begin
          reg_write_word(item.addr, item.data);
        end else begin
          reg_read_expect(item.addr, item.data, $sformatf("read after sample %0d while samples flow", count));
        end
        cursor++;
      end
      flow_hold = SAMPLE_LIMIT;
    end
    flow_busy = 1'b0;
  endtask

  // writes raced against the update of one slot, judged at the pins from the slot schedule
  bit race_busy;
  int race_hits;
  int core_cycle;
  int ack_cycle;
  real ack_rise_ns;
  real ack_fall_ns;
  int request_cycle;
  bit request_exact;
  event request_taken;
  int accept_cycle [SAMPLE_LIMIT];

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (in_valid && in_ready) begin
      accept_cycle[accepted_count] <= core_cycle;
    end
  end

  always @(posedge reg_ack) begin
    ack_cycle = core_cycle;
    ack_rise_ns = $realtime;
  end

  always @(negedge reg_ack) begin
    ack_fall_ns = $realtime;
  end

  // The core cycle of the reg_clk edge that takes a new request. That cycle is not exact when
  // the edge falls on a clk edge, where the order of the two is left to the simulator, or when
  // the last acknowledge fell so recently that the port may still wait for the core's idle flag.
  localparam real SETTLED_REG_CYCLES = 6.0;

  always @(posedge reg_clk) begin
    real phase;
    if (reg_req && !reg_req_seen) begin
      phase = $realtime - clk_period_ns / 2.0;
      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
      request_cycle = core_cycle;
      request_exact = phase >= 0.05 && phase <= clk_period_ns - 0.05
                      && $realtime - ack_fall_ns > SETTLED_REG_CYCLES * reg_clk_period_ns;
      -> request_taken;
    end
  end

  // THROTTLED as in_ready shows it. Once in_ready has risen after a core reset, a low in_ready is
  // the queue's doing, and the bit reads 1 from that very cycle. A clear decoded in cycle d
  // leaves the bit set only if in_ready is still held low in cycle d + 1. A STATUS read whose
  // decode cycle is known is judged exactly, another over the cycles in which it may have been
  // decoded, and it is left open where those give both answers.
  bit ready_since_reset;
  int held_first[$];
  int held_last[$];
  int clear_first;
  int clear_last;
  int core_reset_cycle;
  real clk_rise_ns;
  real clk_step_ns;
  real core_release_ns;
  real port_reset_ns;
  real status_request_ns;
  bit decode_known;
  int decode_first;
  int decode_last;
  int status_judged;
  int status_exact;
  int status_open;
  int exact_cycle[$];
  bit exact_bit[$];

  always @(posedge clk) begin
    clk_step_ns <= $realtime - clk_rise_ns;
    clk_rise_ns <= $realtime;
    if (rst_n && ready_since_reset && !in_ready) begin
      if (held_last.size() == 0 || held_last[held_last.size() - 1] >= 0) begin
        held_first.push_back(core_cycle);
        held_last.push_back(-1);
      end
    end else if (held_last.size() > 0 && held_last[held_last.size() - 1] < 0) begin
      held_last[held_last.size() - 1] = core_cycle - 1;
    end
    ready_since_reset <= rst_n && (ready_since_reset || in_ready);
  end

  always @(negedge rst_n) begin
    core_reset_cycle = core_cycle;
    clear_first = core_cycle;
    clear_last = core_cycle;
  end

  always @(posedge rst_n) begin
    core_release_ns = $realtime;
  end

  always @(negedge reg_rst_n) begin
    port_reset_ns = $realtime;
  end

  // The request is decoded DECODE_EDGE clk edges after the reg_clk edge that takes it. This is
  // not known when that edge falls on a clk edge, or when the port may still wait for the core's
  // idle flag after the last acknowledge or either reset. The clk edges are timed as they come,
  // since the simulator rounds the half period.
  always @(posedge reg_clk) begin
    real phase;
    if (reg_req && !reg_req_seen) begin
      phase = $realtime - clk_rise_ns;
      status_request_ns = $realtime;
      decode_known = rst_n && phase >= 0.05 && phase <= clk_step_ns - 0.05
                     && $realtime - ack_fall_ns > SETTLED_REG_CYCLES * reg_clk_period_ns
                     && $realtime - core_release_ns > SETTLED_REG_CYCLES * reg_clk_period_ns
                     && reg_release_cycles >= SETTLED_REG_CYCLES;
    end
  end

  function automatic bit held_between(int first, int last);
    for (int i = held_first.size() - 1; i >= 0; i--) begin
      if (held_last[i] >= 0 && held_last[i] < first) begin
        return 1'b0;
      end
      if (held_first[i] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void status_access(bit write, logic [31:0] wdata, logic [31:0] rdata);
    bit set;
    bit clear;
    string held_text;
    decode_first = request_cycle + DECODE_EDGE;
    decode_last = decode_first;
    if (!decode_known || port_reset_ns >= status_request_ns) begin
      decode_first = request_cycle + DECODE_EDGE - 1;
      decode_last = ack_cycle - 1;
    end

    // a core reset met the access, which may then have been made on either side of it
    if (core_reset_cycle >= request_cycle) begin
      decode_first = core_reset_cycle;
      decode_last = ack_cycle - 1;
      if (write && wdata[STATUS_THROTTLED]) begin
        clear_last = decode_last;
      end
      status_open += write ? 0 : 1;
      return;
    end

    if (write) begin
      if (wdata[STATUS_THROTTLED]) begin
        clear_first = decode_first;
        clear_last = decode_last;
      end
      return;
    end
    set = held_between(clear_last + 1, decode_first);
    clear = !held_between(clear_first + 1, decode_last);
    if (!set && !clear) begin
      status_open++;
      return;
    end
    status_judged++;
    if (decode_first == decode_last) begin
      status_exact++;
      exact_cycle.push_back(decode_first);
      exact_bit.push_back(rdata[STATUS_THROTTLED]);
    end
    if (rdata[STATUS_THROTTLED] !== set) begin
      held_text = set ? "was" : "was not";
      fail($sformatf("THROTTLED reads %b in a STATUS read decoded in cycles %0d to %0d, but in_ready %s held low by the queue after the last clear",
                     rdata[STATUS_THROTTLED], decode_first, decode_last, held_text));
    end
  endfunction

  function automatic int race_offset(int trial);
    if (test_name == "seed_race") begin
      return SEED_RACE_OFFSET[trial % RACE_STEPS];
    end
    if (test_name == "result_clear") begin
      return CLEAR_RACE_OFFSET[trial % RACE_STEPS];
    end
    return DESC_RACE_OFFSET[trial % RACE_STEPS];
  endfunction

  // A clear granted before the cycle of the record leaves the record, and one granted in that
  // cycle or later leaves the row cleared, since the record takes the memory first. The clear
  // is repeated afterwards, so the row is clear either way, as in the model.
  task automatic judge_clear_race(input int slot, input int index, output bit hit);
    int grant;
    int record;
    bit kept;
    logic [31:0] high;
    logic [31:0] low;
    string outcome;
    string note;
    grant = request_cycle + GRANT_EDGE;
    record = accept_cycle[slot] + RECORD_CYCLE;
    kept = grant < record;
    hit = request_exact && grant >= record - 1 && grant <= record + 1;
    note = "";
    if (hit) begin
      note = ", at the race";
    end
    wait (core_cycle > record + 2);
    reg_align();
    reg_read_word(result_addr(record_row[index], 1), high);
    reg_read_word(result_addr(record_row[index], 0), low);
    reg_reads_checked += 2;
    if ({high, low} === record_word[index]) begin
      outcome = "record kept";
    end else if ({high, low} === '0) begin
      outcome = "row clear";
    end else begin
      outcome = "neither";
    end
    if (outcome == "neither" || (request_exact && (outcome == "record kept") != kept)) begin
      fail($sformatf("clear of row %02x granted in cycle %0d, record in cycle %0d: row reads %08h %08h",
                     record_row[index], grant - accept_cycle[slot], RECORD_CYCLE, high, low));
    end
    $display("clear of row %02x granted in cycle %0d of the last slot, record in cycle %0d: %s%s",
             record_row[index], grant - accept_cycle[slot], RECORD_CYCLE, outcome, note);
    reg_write_word(result_addr(record_row[index], 1), '0);
  endtask

  function automatic int record_at(int count, int row);
    foreach (record_count[i]) begin
      if (record_count[i] == count && record_row[i] == row) begin
        return i;
      end
    end
    return -1;
  endfunction

  // At ten carriers and full rate the only port-2 window of a carrier is the write-back of its
  // own slot, 22 cycles after the slot starts and 20 cycles after the previous one. A post
  // raised after the slot's sample and acknowledged within 42 cycles therefore took the window
  // of the slot's write-back, the cycle of acquisition's post.
  function automatic bit seed_race_hit(int slot, int raised);
    return slot >= POSITIONS && accept_cycle[slot + POSITIONS] - accept_cycle[slot - POSITIONS] == 2 * POSITIONS
           && raised >= accept_cycle[slot] && ack_cycle - accept_cycle[slot] < SEED_WRITEBACK + POSITIONS;
  endfunction

  // The fetch reads the row in cycle 5 of the slot and writes it back in cycle 8. A write
  // raised at a reg_clk fall reaches the memory 4.3 to 5.3 cycles later (half a reg_clk to the
  // launching edge, two synchronizer flops and the decode), so one raised in cycles 1 to 3
  // of the slot waits there across the fetch.
  function automatic bit desc_race_hit(int slot, int raised);
    return accept_cycle[slot + FETCH_WRITEBACK] - accept_cycle[slot] == FETCH_WRITEBACK
           && raised > accept_cycle[slot] && raised <= accept_cycle[slot] + FETCH_RAISE_LAST;
  endfunction

  task automatic run_race_writes();
    int trial;
    int offset;
    int slot;
    int raised;
    bit hit;
    case_event_t item;
    for (trial = 0; trial < race_events.size(); trial++) begin
      item = race_events[trial];
      offset = race_offset(trial);
      slot = item.count - 1;
      wait (accepted_count >= item.count + offset);
      reg_align();
      raised = core_cycle;
      reg_write_word(item.addr, item.data);
      if (is_result(item.addr)) begin
        if (record_at(item.count, int'(item.addr[8:1])) < 0) begin
          fail($sformatf("no record of row %02x in the slot of sample %0d", item.addr[8:1], item.count));
          continue;
        end
        judge_clear_race(slot, record_at(item.count, int'(item.addr[8:1])), hit);
      end else begin
        hit = test_name == "seed_race" ? seed_race_hit(slot, raised) : desc_race_hit(slot, raised);
      end
      race_hits += hit ? 1 : 0;
      if (!is_result(item.addr)) begin
        $display("race write %03h in the slot of sample %0d: raised in cycle %0d, acknowledged in cycle %0d, %s",
                 item.addr, item.count, raised - accept_cycle[slot], ack_cycle - accept_cycle[slot], hit ? "hit" : "missed");
      end
    end
    race_busy = 1'b0;
  endtask

  // accesses that never hold back the input, each acknowledged within ack_bound at the pins
  localparam int ACK_KINDS = 3;
  localparam string ACK_KIND_NAME [ACK_KINDS] = '{"DESC low-half write", "DESC high-half write", "DESC read"};

  // The bound covers a launch up to five reg_clk cycles after reg_ack falls, while the core
  // still closes the previous access, then both crossings, the decode, the longest run of busy
  // memory cycles in a round in which every carrier fetches a descriptor and writes it back, and
  // the read latency (Snowcap-CTR specification, section Register-port crossing). It is given
  // for the two clk grades only.
  int ack_bound;

  function automatic int ack_bound_cycles(real period_ns);
    if (period_ns > 6.6665 && period_ns < 6.6675) begin
      return 16;
    end
    if (period_ns > 7.4995 && period_ns < 7.5005) begin
      return 17;
    end
    return 0;
  endfunction

  bit timed_busy;
  bit ack_timed;
  bit ack_late;
  real ack_raised_ns;
  int ack_raised_sample;
  real ack_worst [ACK_KINDS];
  int ack_count [ACK_KINDS];

  function automatic int ack_kind(bit write, logic [11:0] addr);
    if (addr[11:9] != 3'b010) begin
      return -1;
    end
    if (!write) begin
      return 2;
    end
    return int'(addr[0]);
  endfunction

  always @(posedge reg_req) begin
    ack_raised_ns = $realtime;
    ack_raised_sample = accepted_count;
    ack_late = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (ack_timed && reg_req && !reg_ack && !ack_late
        && $realtime - ack_raised_ns > ack_bound * reg_clk_period_ns) begin
      ack_late = 1'b1;
      $error("%s of %03h raised after sample %0d: no acknowledge within %0d reg_clk cycles, %0d samples accepted since",
             reg_write ? "write" : "read", reg_addr, ack_raised_sample, ack_bound, accepted_count - ack_raised_sample);
      fail($sformatf("%s of %03h not acknowledged within %0d reg_clk cycles while samples flow",
                     reg_write ? "write" : "read", reg_addr, ack_bound));
    end
  end

  always @(posedge reg_ack) begin
    real cycles;
    int kind;
    cycles = ($realtime - ack_raised_ns) / reg_clk_period_ns;
    kind = ack_kind(reg_write, reg_addr);
    if (ack_timed && kind >= 0) begin
      ack_count[kind]++;
      if (cycles > ack_worst[kind]) begin
        ack_worst[kind] = cycles;
      end
    end
    if (ack_late) begin
      $display("%s of %03h acknowledged after %0.1f reg_clk cycles, %0d samples after it was raised",
               reg_write ? "write" : "read", reg_addr, cycles, accepted_count - ack_raised_sample);
    end
  end

  // A high-half write to a ring row is raised one to three samples after the slot of the row's
  // carrier starts, so that it meets that slot's fetch as the race writes do.
  int fetch_writes;
  int fetch_hits;

  task automatic timed_write(input case_event_t item);
    int carrier;
    int offset;
    int slot;
    int raised;
    bit hit;
    carrier = int'(item.addr[8:1]) / 16;
    offset = DESC_RACE_OFFSET[fetch_writes % RACE_STEPS];
    slot = accepted_count + ((2 * carrier + 1 - accepted_count) % POSITIONS + POSITIONS) % POSITIONS;
    if (!item.addr[0] || carrier >= POSITIONS / 2 || slot + 1 + offset > sample_total) begin
      reg_align();
      reg_write_word(item.addr, item.data);
      return;
    end
    wait (accepted_count >= slot + 1 + offset);
    reg_align();
    raised = core_cycle;
    reg_write_word(item.addr, item.data);
    hit = desc_race_hit(slot, raised);
    fetch_writes++;
    fetch_hits += hit ? 1 : 0;
    $display("timed write %03h in the slot of sample %0d: raised in cycle %0d, acknowledged in cycle %0d, %s",
             item.addr, slot + 1, raised - accept_cycle[slot], ack_cycle - accept_cycle[slot], hit ? "inside its fetch" : "outside its fetch");
  endtask

  task automatic run_timed_accesses();
    int cursor;
    int count;
    case_event_t item;
    cursor = 0;
    ack_timed = 1'b1;
    while (cursor < timed_events.size()) begin
      count = timed_events[cursor].count;
      wait (accepted_count >= count);
      while (cursor < timed_events.size() && timed_events[cursor].count == count) begin
        item = timed_events[cursor];
        if (item.kind == EVENT_TIMED_WRITE) begin
          timed_write(item);
        end else begin
          reg_align();
          reg_read_expect(item.addr, item.data, $sformatf("read after sample %0d while samples flow", count));
        end
        cursor++;
      end

      // the model lets the group land anywhere up to FLOW_WINDOW samples after its count
      if (accepted_count > count + FLOW_WINDOW) begin
        fail($sformatf("accesses after sample %0d answered only after sample %0d", count, accepted_count));
      end
    end
    ack_timed = 1'b0;
    timed_busy = 1'b0;
  endtask

  task automatic report_acknowledges();
    int kind;
    $display("%0d of %0d high-half writes to ring rows raised inside their carrier's fetch", fetch_hits, fetch_writes);
    if (fetch_hits == 0) begin
      $error("no high-half write reached a fetch");
      fail("no high-half write reached a fetch");
    end
    for (kind = 0; kind < ACK_KINDS; kind++) begin
      $display("%0d %s accesses while samples flow, worst acknowledge %0.1f reg_clk cycles (bound %0d)",
               ack_count[kind], ACK_KIND_NAME[kind], ack_worst[kind], ack_bound);
    end
  endtask

  task automatic report_races();
    $display("%0d of %0d race writes met the raced update in its cycle", race_hits, race_events.size());
    if (race_hits == 0) begin
      $error("no race write reached its cycle");
      fail("no race write reached its cycle");
    end
  endtask

  // host polling of the result rows, each carrier at the next row of its ring from ring index 0
  // after the last core reset
  bit poll_busy;
  bit poll_hold;
  bit poll_parked;
  int records_taken;

  task automatic poll_results();
    logic [31:0] config_word;
    logic [31:0] high;
    logic [31:0] low;
    int carriers;
    int first;
    int carrier;
    int row;
    int index;
    int ring [16];
    int due [16][$];
    bit last_sweep;

    first = 0;
    foreach (case_events[i]) begin
      if (case_events[i].kind == EVENT_CORE_RESET) begin
        first = case_events[i].count;
      end
    end
    foreach (record_count[i]) begin
      if (record_count[i] > first) begin
        due[record_row[i] / 16].push_back(i);
      end
    end
    foreach (ring[carrier]) begin
      ring[carrier] = 0;
    end
    wait (accepted_count > first);
    reg_read_word(ADDR_CONFIG, config_word);
    carriers = int'(config_word[3:0]);

    last_sweep = 1'b0;
    while (!last_sweep) begin
      last_sweep = accepted_count >= sample_total && idle_cycles >= QUIET_CYCLES;
      for (carrier = 0; carrier < carriers; carrier++) begin
        poll_parked = 1'b1;
        wait (!poll_hold);
        poll_parked = 1'b0;
        row = 16 * carrier + ring[carrier];
        reg_align();
        reg_read_word(result_addr(row, 1), high);
        if (!high[31]) begin
          if (high !== '0) begin
            fail($sformatf("result row %02x polled: high half %08h is neither clear nor valid", row, high));
          end
          continue;
        end
        reg_read_word(result_addr(row, 0), low);
        reg_reads_checked += 2;
        if (due[carrier].size() == 0) begin
          fail($sformatf("result row %02x reads valid (%08h %08h) with no record due", row, high, low));
        end else begin
          index = due[carrier].pop_front();
          if (record_row[index] != row || {high, low} !== record_word[index]) begin
            fail($sformatf("result row %02x reads %08h %08h, expected row %02x with %016h", row, high, low,
                           record_row[index], record_word[index]));
          end
        end
        reg_write_word(result_addr(row, 1), '0);
        ring[carrier] = (ring[carrier] + 1) % 16;
        records_taken++;
      end
    end

    for (carrier = 0; carrier < 16; carrier++) begin
      foreach (due[carrier][i]) begin
        fail($sformatf("record of row %02x after sample %0d never seen", record_row[due[carrier][i]],
                       record_count[due[carrier][i]]));
      end
    end
    $display("%0d records polled and cleared", records_taken);
    poll_parked = 1'b1;
    poll_busy = 1'b0;
  endtask

  // A low-half read followed by a high-half read of one row, launched around the record's write
  // so that the write falls between them. The halves are then those of a cleared row and of the
  // record. The poller is held meanwhile and takes the record afterwards in the usual order.
  localparam int SWAP_TRIALS = 6;
  localparam int SWAP_SPACING = 300;
  localparam int SWAP_LEAD = 40;
  localparam int SWAP_OFFSET [SWAP_TRIALS] = '{-12, -4, 2, 8, 14, 20};

  bit swap_busy;
  int swap_trials;
  int swap_torn;

  function automatic bit events_near(int count);
    foreach (case_events[i]) begin
      if (case_events[i].count > count - 2 * SWAP_LEAD && case_events[i].count < count + SWAP_LEAD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic swapped_reads();
    int i;
    int last;
    logic [31:0] low;
    logic [31:0] high;
    string outcome;
    last = -SWAP_SPACING;
    for (i = 0; i < record_count.size() && swap_trials < SWAP_TRIALS; i++) begin
      if (record_count[i] < last + SWAP_SPACING || events_near(record_count[i])) begin
        continue;
      end
      last = record_count[i];
      wait (accepted_count >= record_count[i] - SWAP_LEAD);
      poll_hold = 1'b1;
      wait (poll_parked && !host_busy);
      wait (accepted_count >= record_count[i] + SWAP_OFFSET[swap_trials]);
      reg_align();
      reg_read_word(result_addr(record_row[i], 0), low);
      reg_read_word(result_addr(record_row[i], 1), high);
      poll_hold = 1'b0;
      reg_reads_checked += 2;
      if (low === '0 && high === record_word[i][63:32] && record_word[i][31:0] !== '0) begin
        outcome = "torn, cleared low half with the record's high half";
        swap_torn++;
      end else if (low === '0 && high === '0) begin
        outcome = "both halves before the record";
      end else if ({high, low} === record_word[i]) begin
        outcome = "both halves after the record";
      end else begin
        outcome = "neither";
        fail($sformatf("low then high half of row %02x read %08h %08h around its record %016h",
                       record_row[i], low, high, record_word[i]));
      end
      $display("low then high half of row %02x, launched %0d samples after the last slot: %08h %08h, %s",
               record_row[i], SWAP_OFFSET[swap_trials], low, high, outcome);
      swap_trials++;
    end
    swap_busy = 1'b0;
  endtask

  task automatic report_swaps();
    $display("%0d of %0d low-then-high read pairs torn by a record write", swap_torn, swap_trials);
    if (swap_torn == 0) begin
      $error("no read pair met a record write");
      fail("no read pair met a record write");
    end
  endtask

  // Core resets swept across the memory grant of a held DESC high-half write or clear. The
  // block signal rises two clk edges after the reset falls, so a reset falling two cycles after
  // the request edge blocks the memories in the cycle of the grant. The access must then be
  // made after the reset and acknowledged only once made.
  localparam int BLOCK_TRIALS = 10;
  localparam int BLOCK_STEPS = 5;
  localparam int BLOCK_EDGE = 2;

  int block_hits;
  int block_trials;

  task automatic block_trial(input bit clear, input int trial, input int row, input logic [63:0] word);
    int steps;
    int launch;
    bit exact;
    bit hit;
    real released_ns;
    string what;
    string note;
    steps = 1 + trial % BLOCK_STEPS;
    what = "DESC high-half write";
    if (clear) begin
      what = "clear";
      reg_read_expect(result_addr(row, 1), word[63:32], "record before a clear across a core reset");
      reg_read_expect(result_addr(row, 0), word[31:0], "record before a clear across a core reset");
    end else begin
      reg_write_word(descriptor_addr(row, 0), word[31:0]);
    end
    repeat (8) reg_align();

    side_access_start(1'b1, clear ? result_addr(row, 1) : descriptor_addr(row, 1), clear ? '1 : word[63:32], 1'b1);
    @(request_taken);
    launch = request_cycle;
    exact = request_exact;
    wait (core_cycle >= launch + steps);
    @(negedge clk);
    rst_n = 1'b0;
    hit = exact && steps + BLOCK_EDGE == GRANT_EDGE;
    block_hits += hit ? 1 : 0;
    block_trials++;
    wait (core_reset_cycles >= CORE_RESET_SETTLE);
    core_resets_done++;
    reset_release_core(CORE_RESET_SETTLE + 4 + trial % 3);
    released_ns = $realtime;
    side_access_wait();
    if (!side_acknowledged) begin
      fail($sformatf("%s of row %02x held through a core reset never acknowledged", what, row));
    end else if (hit && ack_rise_ns < released_ns) begin
      fail($sformatf("%s of row %02x granted as the memories were blocked, acknowledged during the reset", what, row));
    end
    note = "";
    if (hit) begin
      note = ", grant in the cycle of the block signal";
    end
    $display("%s of row %02x, core reset falling %0d cycles after the request edge%s", what, row, steps, note);

    if (clear) begin
      reg_read_expect(result_addr(row, 1), '0, "row after a clear across a core reset");
      reg_read_expect(result_addr(row, 0), '0, "row after a clear across a core reset");
    end else begin
      reg_read_expect(descriptor_addr(row, 0), word[31:0], "descriptor after a write across a core reset");
      reg_read_expect(descriptor_addr(row, 1), word[63:32], "descriptor after a write across a core reset");
    end
  endtask

  task automatic grant_block_trials();
    int trial;
    for (trial = 0; trial < BLOCK_TRIALS; trial++) begin
      block_trial(1'b0, trial, SPARE_ROW_FIRST + trial % SPARE_ROWS, spare_pattern());
    end

    // each clear takes a row that still holds its record
    if (record_row.size() < BLOCK_TRIALS) begin
      fail($sformatf("%0d records for %0d clear trials", record_row.size(), BLOCK_TRIALS));
    end
    for (trial = 0; trial < BLOCK_TRIALS && trial < record_row.size(); trial++) begin
      block_trial(1'b1, trial, record_row[trial], record_word[trial]);
    end

    $display("%0d of %0d accesses granted in the cycle of the memory block signal", block_hits, block_trials);
    if (block_hits == 0) begin
      $error("no access met the memory block signal");
      fail("no access met the memory block signal");
    end
  endtask

  // end of case
  task automatic drain_output();
    wait_quiet();
    wait ((core_resets_done == core_reset_events && out_index >= expected_words.size())
          || output_idle_cycles >= 4 * QUEUE_WORDS + 1000);
    if (out_index < expected_words.size()) begin
      fail($sformatf("only %0d of %0d words of the last segment left the block",
                     out_index - segment_start(core_reset_events), expected_words.size() - segment_start(core_reset_events)));
    end
  endtask

  task automatic final_reads();
    int i;
    reg_align();
    for (i = 0; i < final_addr.size(); i++) begin
      reg_read_expect(final_addr[i], final_value[i], "final read");
      if (final_addr[i] >= ADDR_ENTRY && final_addr[i] < ADDR_DESCRIPTOR) begin
        entry_value[int'(final_addr[i])] = final_value[i];
      end
      if (is_result(final_addr[i]) && !final_addr[i][0]) begin
        reg_write_word(final_addr[i] | 12'h001, '0);
      end
    end
  endtask

  // reads while samples flow
  task automatic background_read();
    logic [31:0] data;
    logic [31:0] pick;
    int row;
    int keys[$];
    choice_random = shuffle(choice_random);
    pick = choice_random;
    case (pick % 6)
      0: begin
        reg_read_expect(ADDR_ID, ID_VALUE, "ID read while samples flow");
      end
      1: begin
        reg_read_word(ADDR_QUEUE_LEVEL, data);
        if (data > QUEUE_WORDS) begin
          fail($sformatf("QUEUE_LEVEL %0d", data));
        end
      end
      2: begin
        foreach (host_descriptor[key]) begin
          keys.push_back(key);
        end
        if (keys.size() == 0) begin
          return;
        end
        row = keys[(pick / 8) % keys.size()];
        reg_read_word(descriptor_addr(row, 1), data);
        reg_reads_checked++;
        if (data !== host_descriptor[row][63:32] && data !== {1'b0, host_descriptor[row][62:32]}) begin
          fail($sformatf("descriptor row %0d high half reads %08h while samples flow, written %08h",
                         row, data, host_descriptor[row][63:32]));
        end
      end
      3: begin
        reg_read_word(ADDR_ENTRY + 12'((pick / 8) % 320), data);
      end
      4: begin
        reg_read_word(result_addr((pick / 8) % 256, 1), data);
      end
      default: begin
        reg_read_word(ADDR_PREAMBLE + 12'((pick / 8) % 1536), data);
      end
    endcase
  endtask

  task automatic background_reads();
    int pause;
    while (stream_running) begin
      choice_random = shuffle(choice_random);
      pause = 20 + int'(choice_random % 300);
      while (pause > 0 && stream_running) begin
        reg_align();
        pause--;
      end
      if (stream_running) begin
        background_read();
      end
    end
    background_busy = 1'b0;
  endtask

  // seed posts checked against the entries left by the case
  function automatic logic [11:0] entry_addr(int carrier, int word);
    return ADDR_ENTRY + 12'(32 * carrier + word);
  endfunction

  function automatic logic [3:0] next_sequence(logic [3:0] seq, logic [3:0] ack);
    return (seq == ack + 4'd1) ? ack + 4'd2 : ack + 4'd1;
  endfunction

  function automatic int entry_carriers();
    int carriers;
    carriers = 0;
    foreach (entry_value[addr]) begin
      if ((addr - int'(ADDR_ENTRY)) / 32 + 1 > carriers) begin
        carriers = (addr - int'(ADDR_ENTRY)) / 32 + 1;
      end
    end
    return carriers;
  endfunction

  task automatic stage_seed(output logic [23:0] phase, output logic [23:0] frequency, input bit check);
    logic [31:0] phase_word;
    logic [31:0] frequency_word;
    choice_random = shuffle(choice_random);
    phase_word = choice_random;
    choice_random = shuffle(choice_random);
    frequency_word = choice_random;
    phase = phase_word[23:0];
    frequency = frequency_word[23:0];
    reg_write_word(ADDR_SEED_PHASE, phase_word);
    reg_write_word(ADDR_SEED_FREQ, frequency_word);
    if (check) begin
      reg_read_expect(ADDR_SEED_PHASE, {8'h00, phase}, "SEED_PHASE read back");
      reg_read_expect(ADDR_SEED_FREQ, {{8{frequency[23]}}, frequency}, "SEED_FREQ read back");
    end
  endtask

  task automatic check_quiet_seed_posts();
    int carriers;
    int carrier;
    int word;
    logic [23:0] phase;
    logic [23:0] frequency;
    carriers = entry_carriers();
    for (carrier = 0; carrier < carriers; carrier++) begin
      if (!entry_value.exists(int'(entry_addr(carrier, WORD_SEQ))) || !entry_value.exists(int'(entry_addr(carrier, WORD_ACK)))) begin
        fail($sformatf("entries.txt lacks seq or ack of carrier %0d", carrier));
        return;
      end
      stage_seed(phase, frequency, 1'b1);
      reg_write_word(ADDR_SEED_POST, 32'(carrier));
      entry_value[int'(entry_addr(carrier, WORD_SEED_PHASE))] = {8'h00, phase};
      entry_value[int'(entry_addr(carrier, WORD_SEED_FREQ))] = {{8{frequency[23]}}, frequency};
      entry_value[int'(entry_addr(carrier, WORD_SEQ))] = {28'h0, next_sequence(entry_value[int'(entry_addr(carrier, WORD_SEQ))][3:0],
                                                                            entry_value[int'(entry_addr(carrier, WORD_ACK))][3:0])};
      for (word = 0; word < 32; word++) begin
        if (entry_value.exists(int'(entry_addr(carrier, word)))) begin
          reg_read_expect(entry_addr(carrier, word), entry_value[int'(entry_addr(carrier, word))], "entry after a seed post with no samples");
        end
      end
    end

    // a post to a carrier that does not exist changes nothing
    reg_write_word(ADDR_SEED_POST, 32'hF);
    for (carrier = 0; carrier < carriers; carrier++) begin
      reg_read_expect(entry_addr(carrier, WORD_SEQ), entry_value[int'(entry_addr(carrier, WORD_SEQ))], "seq after a post to no carrier");
    end
  endtask

  task automatic check_seed_posts_in_traffic();
    int carriers;
    int carrier;
    int replay;
    int i;
    logic [23:0] phase;
    logic [23:0] frequency;
    logic [23:0] last_phase [16];
    logic [23:0] last_frequency [16];
    bit posted [16];
    logic [31:0] seq;
    logic [31:0] ack;
    carriers = entry_carriers();
    replay = 160 * carriers;
    if (carriers == 0 || sample_total < replay || sample_total + replay > SAMPLE_LIMIT) begin
      fail("no room to replay samples for the seed posts");
      return;
    end
    foreach (posted[c]) begin
      posted[c] = 1'b0;
    end

    // park every ring on a cleared row so that the replayed samples start no burst
    for (carrier = 0; carrier < carriers; carrier++) begin
      reg_write_word(descriptor_addr(16 * carrier + int'(entry_value[int'(entry_addr(carrier, WORD_DESC))][3:0]), 0), '0);
      reg_write_word(descriptor_addr(16 * carrier + int'(entry_value[int'(entry_addr(carrier, WORD_DESC))][3:0]), 1), '0);
    end

    for (i = 0; i < replay; i++) begin
      sample_word[sample_total + i] = sample_word[i];
    end
    input_limit = sample_total + replay;
    while (accepted_count < sample_total + replay * 3 / 4) begin
      choice_random = shuffle(choice_random);
      repeat (1 + choice_random % 12) reg_align();
      carrier = int'(choice_random / 32) % carriers;
      stage_seed(phase, frequency, 1'b0);
      reg_write_word(ADDR_SEED_POST, 32'(carrier));
      last_phase[carrier] = phase;
      last_frequency[carrier] = frequency;
      posted[carrier] = 1'b1;
    end
    wait_accepted(sample_total + replay);
    wait_quiet();
    reg_align();

    for (carrier = 0; carrier < carriers; carrier++) begin
      if (posted[carrier]) begin
        reg_read_expect(entry_addr(carrier, WORD_SEED_PHASE), {8'h00, last_phase[carrier]}, "seed phase posted while samples flow");
        reg_read_expect(entry_addr(carrier, WORD_SEED_FREQ), {{8{last_frequency[carrier][23]}}, last_frequency[carrier]},
                        "seed frequency posted while samples flow");
        reg_read_word(entry_addr(carrier, WORD_SEQ), seq);
        reg_read_word(entry_addr(carrier, WORD_ACK), ack);
        if (seq !== ack) begin
          fail($sformatf("carrier %0d never took its seed: seq %0d, ack %0d", carrier, seq, ack));
        end
      end
    end
  endtask

  // seed posts that meet the first slot after a core reset, whose port-2 update is still in flight
  task automatic stream_positions(input int first, input int length, input int carriers);
    int i;
    for (i = 0; i < length; i++) begin
      sample_word[accepted_count + i] = {4'h0, 4'((first + i) % carriers), 24'h0};
    end
    input_limit = accepted_count + length;
  endtask

  task automatic check_posts_after_reset();
    int carriers;
    int positions;
    int trial;
    int carrier;
    int next_carrier;
    int start;
    logic [23:0] phase;
    logic [23:0] frequency;
    carriers = entry_carriers();
    positions = 2 * carriers;
    if (carriers < 2) begin
      fail("entries.txt names too few carriers for the seed posts after a core reset");
      return;
    end

    // park the first ring row of every carrier, where burst control starts after a reset
    for (carrier = 0; carrier < carriers; carrier++) begin
      reg_write_word(descriptor_addr(16 * carrier, 0), '0);
      reg_write_word(descriptor_addr(16 * carrier, 1), '0);
    end

    // the first slot after a reset belongs to the carrier whose slot was written back last
    // before it, and only carriers below CARRIERS / 2 can have the first slot
    carrier = 0;
    stream_positions(0, 2, carriers);
    wait_quiet();
    for (trial = 0; trial < RESET_POST_TRIALS; trial++) begin
      next_carrier = (carrier + 2) % (carriers / 2);
      core_reset_assert();
      reset_release_core(CORE_RESET_SETTLE + 8 + trial % 7);
      repeat (4) reg_align();
      stage_seed(phase, frequency, 1'b0);

      start = accepted_count;
      stream_positions(2 * carrier, 2 * positions + 2 + (2 * (next_carrier - carrier) + positions) % positions, carriers);
      wait (accepted_count >= start + 2 + trial % 3);
      reg_align();
      reg_write_word(ADDR_SEED_POST, 32'(carrier));
      wait_quiet();
      reg_align();
      reg_read_expect(entry_addr(carrier, WORD_SEED_PHASE), {8'h00, phase}, "seed phase posted in the first slot after a core reset");
      reg_read_expect(entry_addr(carrier, WORD_SEED_FREQ), {{8{frequency[23]}}, frequency},
                      "seed frequency posted in the first slot after a core reset");
      reg_read_expect(entry_addr(carrier, WORD_SEQ), 32'd1, "seq after a seed post in the first slot after a core reset");
      reg_read_expect(entry_addr(carrier, WORD_ACK), 32'd1, "ack after a seed post in the first slot after a core reset");
      carrier = next_carrier;
    end
  endtask

  // test-specific parts

  // waits for a free port whose last acknowledge is old enough for the next access to be decoded
  // at a known cycle, unless another access takes the port first
  task automatic port_settle();
    reg_align();
    while (host_busy || $realtime - ack_fall_ns <= (SETTLED_REG_CYCLES + 1.0) * reg_clk_period_ns) begin
      reg_align();
    end
  endtask

  task automatic status_expect(input bit throttled, input string when);
    logic [31:0] data;
    port_settle();
    reg_read_word(ADDR_STATUS, data);
    reg_reads_checked++;
    if (data[STATUS_THROTTLED] !== throttled) begin
      fail($sformatf("THROTTLED reads %b %s", data[STATUS_THROTTLED], when));
    end
  endtask

  task automatic report_fill();
    int fall;
    int earlier;
    int later;
    if (held_first.size() == 0) begin
      return;
    end
    fall = held_first[0];
    earlier = -1;
    later = -1;
    foreach (exact_cycle[i]) begin
      if (exact_cycle[i] < fall) begin
        earlier = i;
      end else if (later < 0) begin
        later = i;
      end
    end
    if (earlier < 0 || later < 0) begin
      fail("no STATUS read at a known cycle on each side of the fall of in_ready");
      return;
    end
    $display("in_ready held low by the queue from cycle %0d: THROTTLED %b in the read decoded %0d cycles before, %b in the read decoded %0d cycles after",
             fall, exact_bit[earlier], fall - exact_cycle[earlier], exact_bit[later], exact_cycle[later] - fall);
  endtask

  task automatic check_backpressure_level();
    logic [31:0] level;
    logic [31:0] status;

    // STATUS read over and over while the queue fills, each read judged by the reference alone
    while (ready_low_cycles < QUIET_CYCLES && accepted_count < sample_total) begin
      port_settle();
      reg_read_word(ADDR_STATUS, status);
      reg_reads_checked++;
    end
    if (ready_low_cycles < QUIET_CYCLES) begin
      fail("the queue never filled enough to lower in_ready");
      ready_mode = READY_RANDOM;
      level_check_busy = 1'b0;
      return;
    end
    reg_align();
    reg_read_word(ADDR_QUEUE_LEVEL, level);
    reg_reads_checked++;
    $display("QUEUE_LEVEL %0d with the input held back", level);
    if (level > QUEUE_WORDS || level < QUEUE_WORDS * 3 / 4) begin
      fail($sformatf("QUEUE_LEVEL %0d while the queue holds back the input", level));
    end
    status_expect(1'b1, "with the queue holding the input back");
    reg_write_word(ADDR_STATUS, 32'h4);
    status_expect(1'b1, "after a clear while the queue is almost full");
    report_fill();
    ready_mode = READY_RANDOM;

    wait (ready_low_cycles == 0);
    repeat (QUIET_CYCLES) @(posedge clk);
    reg_align();
    reg_write_word(ADDR_STATUS, 32'h4);
    status_expect(1'b0, "after a clear once the queue has drained");
    level_check_busy = 1'b0;
  endtask

  task automatic check_final_level();
    logic [31:0] level;
    int waiting;
    ready_mode = READY_BLOCKED;
    wait_quiet();
    wait (output_idle_cycles >= QUIET_CYCLES);
    reg_align();
    reg_read_word(ADDR_QUEUE_LEVEL, level);
    reg_reads_checked++;
    waiting = expected_words.size() - out_index;
    if (level != waiting) begin
      fail($sformatf("QUEUE_LEVEL %0d with %0d words still to leave", level, waiting));
    end
    ready_mode = READY_RANDOM;
  endtask

  // Trials on bursts of the bench's own, every carrier at once, with the output held. The queue
  // is taken to one word below its almost-full level, and the next slot then fills it in a cycle
  // that the bench places against a STATUS access of known decode cycle. Their words are never
  // compared, and a core reset drops them.
  localparam int TRIAL_WORDS = 50;
  localparam int TRIAL_WRONG_TAG = 2;

  // every address one bit away from STATUS, less SEED_POST and the descriptor memory, where a
  // write acts
  localparam int NEAR_STATUS = 10;
  localparam logic [11:0] NEAR_STATUS_ADDR [NEAR_STATUS] = '{12'h000, 12'h003, 12'h006, 12'h00A, 12'h022,
                                                             12'h042, 12'h082, 12'h102, 12'h202, 12'h802};

  int trial_base;
  int trial_filling;
  int fill_delay;

  task automatic throttle_fill();
    logic [31:0] config_word;
    int carriers;
    int positions;
    int carrier;
    int word;
    int i;
    core_reset_assert();
    reset_release_core(CORE_RESET_SETTLE + 8);
    repeat (8) reg_align();
    reg_read_word(ADDR_CONFIG, config_word);
    carriers = int'(config_word[3:0]);
    positions = 2 * carriers;
    for (carrier = 0; carrier < carriers; carrier++) begin
      reg_write_word(descriptor_addr(16 * carrier, 0), {20'h00001, 12'(TRIAL_WORDS)});
      reg_write_word(descriptor_addr(16 * carrier, 1), 32'h8000_0000);
      reg_write_word(descriptor_addr(16 * carrier + 1, 0), '0);
      reg_write_word(descriptor_addr(16 * carrier + 1, 1), '0);
    end

    // The frame starts with the first sample, and the bursts in round 1. Word w comes from the
    // slot of carrier w % carriers in data round w / carriers.
    word = ALMOST_FULL - 1;
    trial_base = accepted_count;
    trial_filling = positions * (1 + int'(config_word[13:8]) + word / carriers) + 2 * (word % carriers) + 1;
    for (i = 0; i <= trial_filling; i++) begin
      sample_word[trial_base + i] = {3'b000, i == 0, i == TRIAL_WRONG_TAG ? 4'hF : 4'((i % positions) % carriers), 24'h0};
    end
    input_limit = trial_base + trial_filling;
    wait_quiet();
    reg_align();
    reg_read_expect(ADDR_QUEUE_LEVEL, ALMOST_FULL - 1, "QUEUE_LEVEL one word below almost full");
    reg_read_expect(ADDR_STATUS, 32'h3, "STATUS with the queue one word below almost full");
  endtask

  // the filling sample, offered so that it is taken in the given cycle
  task automatic offer_filling(input int cycle);
    wait (core_cycle >= cycle - 1);
    @(negedge clk);
    if (core_cycle != cycle - 1) begin
      fail($sformatf("filling sample offered too late for cycle %0d", cycle));
    end
    input_limit = trial_base + trial_filling + 1;
  endtask

  // core cycle seen by a reg_clk rise at time rise, and whether the rise keeps 0.2 ns clear of
  // every clk edge
  function automatic int rise_cycle(real rise);
    return core_cycle + int'($floor((rise - clk_rise_ns) / clk_step_ns));
  endfunction

  function automatic bit rise_clear(real rise);
    real phase;
    phase = rise - clk_rise_ns - clk_step_ns * $floor((rise - clk_rise_ns) / clk_step_ns);
    return phase >= 0.2 && phase <= clk_step_ns - 0.2;
  endfunction

  task automatic check_decode(input int planned, input string what);
    if (!decode_known || decode_first != planned) begin
      fail($sformatf("%s decoded in cycles %0d to %0d, planned for cycle %0d", what, decode_first, decode_last, planned));
    end
  endtask

  // a STATUS read decoded in the cycle in which in_ready falls, or in the cycle before
  task automatic read_across_fill(input bit early);
    int rises;
    real rise;
    int decode;
    int accept;
    int fall;
    logic [31:0] data;
    logic [31:0] expected;
    repeat (8) reg_align();
    rises = 0;
    rise = $realtime + reg_clk_period_ns / 2.0;
    decode = rise_cycle(rise) + DECODE_EDGE;
    accept = decode + int'(early) - fill_delay;
    while (!rise_clear(rise) || accept < core_cycle + 2) begin
      rises++;
      rise = rise + reg_clk_period_ns;
      decode = rise_cycle(rise) + DECODE_EDGE;
      accept = decode + int'(early) - fill_delay;
    end
    fork
      offer_filling(accept);
    join_none
    repeat (rises) @(negedge reg_clk);
    reg_read_word(ADDR_STATUS, data);
    reg_reads_checked++;
    check_decode(decode, "STATUS read against the fall of in_ready");
    wait (accepted_count > trial_base + trial_filling && ready_low_cycles >= QUIET_CYCLES);
    fall = held_first[held_first.size() - 1];
    if (accept_cycle[trial_base + trial_filling] != accept || fall != accept + fill_delay) begin
      fail($sformatf("filling sample taken in cycle %0d and in_ready held low from cycle %0d, planned %0d and %0d",
                     accept_cycle[trial_base + trial_filling], fall, accept, accept + fill_delay));
    end
    expected = early ? 32'h3 : 32'h7;
    if (data !== expected) begin
      fail($sformatf("STATUS read decoded %0d cycles before in_ready fell gave %08h, expected %08h", fall - decode, data, expected));
    end
    $display("STATUS read decoded %0d cycles before in_ready fell: %08h", fall - decode, data);
  endtask

  // a clear decoded one or two cycles after the pop that takes the queue below almost full
  task automatic clear_across_drain(input int delay);
    int rises;
    real rise;
    int decode;
    int rose;
    repeat (8) reg_align();
    if (!out_valid) begin
      fail("no word waiting to be popped");
    end
    rises = 0;
    rise = $realtime + reg_clk_period_ns / 2.0;
    decode = rise_cycle(rise) + DECODE_EDGE;
    while (!rise_clear(rise) || decode - delay < core_cycle + 2) begin
      rises++;
      rise = rise + reg_clk_period_ns;
      decode = rise_cycle(rise) + DECODE_EDGE;
    end
    pop_cycle = decode - delay;
    repeat (rises) @(negedge reg_clk);
    reg_write_word(ADDR_STATUS, 32'h4);
    check_decode(decode, "STATUS clear against the pop");
    wait (core_cycle > pop_cycle);
    if (pop_seen != pop_cycle) begin
      fail($sformatf("word popped in cycle %0d, planned %0d", pop_seen, pop_cycle));
    end
    pop_cycle = -1;
    wait (in_ready);
    repeat (2) @(negedge clk);
    rose = held_last[held_last.size() - 1] + 1;
    $display("STATUS clear decoded %0d cycles after the pop to %0d words, in_ready high from %0d cycles after it",
             delay, ALMOST_FULL - 1, rose - (decode - delay));
  endtask

  task automatic throttle_trials();
    logic [1:0] mode;
    int bubbles;
    int accept;
    int i;
    logic [31:0] data;
    bit acknowledged;
    mode = ready_mode;
    bubbles = bubble_percent;
    ready_mode = READY_BLOCKED;
    bubble_percent = 0;
    own_words = 1'b1;

    // the delay from the filling sample to in_ready, and clears on both sides of the drain
    throttle_fill();
    accept = core_cycle + 4;
    offer_filling(accept);
    wait (accepted_count > trial_base + trial_filling && ready_low_cycles >= QUIET_CYCLES);
    fill_delay = held_first[held_first.size() - 1] - accept_cycle[trial_base + trial_filling];
    $display("in_ready held low by the queue %0d cycles after the filling sample", fill_delay);
    reg_align();
    reg_read_expect(ADDR_QUEUE_LEVEL, ALMOST_FULL, "QUEUE_LEVEL with the queue almost full");
    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS with the queue almost full");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS after a clear at the almost-full level");
    clear_across_drain(1);
    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS after a clear decoded one cycle after the pop");

    // The queue no longer sets the bit, so only a write that clears it can take it away.
    reg_write_word(ADDR_STATUS, 32'h1);
    reg_read_expect(ADDR_STATUS, 32'h6, "STATUS after a write of bit 0 alone");
    for (i = 0; i < NEAR_STATUS; i++) begin
      reg_write_word(NEAR_STATUS_ADDR[i], 32'h4);
    end
    reg_access(1'b0, ADDR_STATUS, 32'h4, data, acknowledged);
    reg_read_expect(ADDR_STATUS, 32'h6, "STATUS after writes of bit 2 to other addresses and a read carrying it");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_read_expect(ADDR_STATUS, 32'h2, "STATUS after a clear once the queue has drained");

    // a read in the cycle before in_ready falls, and bit 2 cleared alone as the queue drains
    throttle_fill();
    read_across_fill(1'b1);
    reg_read_expect(ADDR_STATUS, 32'h7, "STATUS with the queue almost full");
    clear_across_drain(2);
    reg_read_expect(ADDR_STATUS, 32'h3, "STATUS after a clear decoded two cycles after the pop");

    // a read in the cycle in which in_ready falls, and a core reset with the queue almost full
    throttle_fill();
    read_across_fill(1'b0);
    core_reset_assert();
    reset_release_core(CORE_RESET_SETTLE + 8);
    reg_read_expect(ADDR_STATUS, '0, "STATUS in the first access after a core reset with the queue almost full");

    ready_mode = mode;
    bubble_percent = bubbles;
    own_words = 1'b0;
  endtask

  task automatic core_reset_sweep();
    int trial;
    int phase;
    logic [11:0] probe_addr;
    for (phase = 0; phase < 2 * RESET_PHASES; phase++) begin
      trial = phase;
      trial_begin(1'b1, trial, 1'b1);
      trial_reset_after(trial);
      wait (core_reset_cycles >= CORE_RESET_SETTLE);
      core_resets_done++;
      reset_release_core(CORE_RESET_SETTLE + 2 + trial % 5 * 6);
      if (!side_busy) begin
        if (trial % 2 == 0) begin
          reg_read_expect(ADDR_STATUS, '0, "STATUS after a core reset");
        end else begin
          probe_addr = ADDR_ENTRY + 12'(32 * (trial % 10) + (trial % 6));
          reg_read_expect(probe_addr, '0, "register-file field after a core reset");
        end
      end
      trial_end();
    end

    // accesses raised well inside a long reset must wait for its end
    for (phase = 0; phase < 4; phase++) begin
      trial = phase;
      trial_stage(1'b1, trial, 1'b1, 1'b1);
      rst_n = 1'b0;
      wait (core_reset_cycles >= CORE_RESET_SETTLE);
      core_resets_done++;
      repeat (2 + 3 * phase) reg_align();
      trial_launch();
      reset_release_core(core_reset_cycles + 40);
      trial_end();
    end
    check_spare_rows("descriptor kept through core resets");
  endtask

  task automatic reg_reset_sweep();
    int trial;
    int phase;
    for (phase = 0; phase < 4 * RESET_PHASES; phase++) begin
      trial = phase;
      trial_begin(1'b0, trial, 1'b1, phase >= 2 * RESET_PHASES);
      trial_reset_after(trial);
      reset_release_reg(reg_pulse_cycles(trial));
      if (!trial_hold && trial_write) begin
        reg_read_expect(ADDR_ID, ID_VALUE, "ID after a register-port reset");
      end else if (!trial_hold) begin
        reg_read_expect(descriptor_addr(SPARE_ROW_FIRST + trial_row, 1), spare_word[trial_row][63:32],
                        "descriptor after a register-port reset");
      end
      trial_end();
    end
    check_spare_rows("descriptor kept through register-port resets");
  endtask

  // Words of carrier 3 followed by one of carrier 4, from slots two cycles apart, counted on each
  // side of the single idle input cycle that moves the slots to the other clock parity. Words
  // that leave in the two rounds after that cycle may come from either side and are not counted.
  int pair_count [2];
  int pair_closest [2];
  int transfer_cycle;
  logic [3:0] transfer_carrier;

  always @(posedge clk) begin
    int side;
    if (out_valid && out_ready && core_judged) begin
      side = -1;
      if (accepted_count <= gap_first) begin
        side = 0;
      end else if (core_cycle >= accept_cycle[gap_first] + 2 * POSITIONS) begin
        side = 1;
      end
      if (side >= 0 && transfer_carrier == 4'd3 && out_data[31:28] == 4'd4 && core_cycle - transfer_cycle < POSITIONS) begin
        pair_count[side]++;
        if (core_cycle - transfer_cycle < pair_closest[side]) begin
          pair_closest[side] = core_cycle - transfer_cycle;
        end
      end
      transfer_cycle <= core_cycle;
      transfer_carrier <= out_data[31:28];
    end
  end

  task automatic report_spacing();
    for (int side = 0; side < 2; side++) begin
      $display("%0d word pairs of carriers 3 and 4 %s the idle input cycle, closest %0d cycles apart",
               pair_count[side], side == 0 ? "before" : "after", pair_closest[side]);
      if (pair_count[side] == 0) begin
        fail($sformatf("no word pair of carriers 3 and 4 %s the idle input cycle", side == 0 ? "before" : "after"));
      end
    end
  endtask

  // ENTRY reads and seed posts while one idle input cycle a round stands in front of the sample at
  // stream position q, for every q and carrier, and then with random input bubbles.
  //
  // An access raised at a reg_clk fall with the port settled is launched at the next reg_clk rise,
  // half a reg_clk later. The first clk edge after it loads the request synchronizer, whose second
  // flop gives the request one edge later, and the decode takes two more, so the core waits for
  // port 2 from at most four clk cycles after the launch. An ENTRY read is made at most 20 cycles
  // into the wait and loads its data in the next cycle, and a seed post writes at most 41 cycles
  // into the wait. The acknowledge rises at the edge after the read data or the write and reaches
  // reg_ack after two synchronizer flops and the port's state register, within three reg_clk
  // cycles. So the bound is 3.5 reg_clk + 26 clk for a read and 3.5 reg_clk + 46 clk for a post,
  // 12.2 and 18.8 reg_clk cycles at 6.667 ns. Staging writes take the read's bound.
  localparam int WINDOW_READ_EDGES = 26;
  localparam int WINDOW_POST_EDGES = 46;
  localparam real WINDOW_PORT_CYCLES = 3.5;
  localparam int WINDOW_STOP = 100;
  localparam int WINDOW_STREAM = 200_000;
  localparam int WINDOW_CARRIERS = 10;
  localparam int WINDOW_RANDOM = 60;
  localparam int WINDOW_BUBBLES = 4;
  localparam int WINDOW_BUBBLE_PERCENT [WINDOW_BUBBLES] = '{3, 5, 7, 10};
  localparam int WINDOW_WORDS = 7;
  localparam int WINDOW_WORD [WINDOW_WORDS] = '{WORD_SEQ, WORD_SEED_PHASE, WORD_SEED_FREQ, WORD_ACK, WORD_PHASE, WORD_FREQ,
                                                 WORD_STATE};

  // the expected entry of each carrier, and the sample count at which its last post was answered
  logic [3:0] window_seq [WINDOW_CARRIERS];
  logic [23:0] window_seed_phase [WINDOW_CARRIERS];
  logic [23:0] window_seed_freq [WINDOW_CARRIERS];
  int window_posted [WINDOW_CARRIERS];
  logic [23:0] window_staged_phase;
  logic [23:0] window_staged_freq;
  int window_late [2];
  int window_count [2];
  real window_worst [2];
  int window_turn;

  function automatic real window_bound_ns(bit post);
    return WINDOW_PORT_CYCLES * reg_clk_period_ns + (post ? WINDOW_POST_EDGES : WINDOW_READ_EDGES) * clk_period_ns;
  endfunction

  // A post is taken by the carrier's next slot, which starts within one round and writes back
  // 24 cycles later, so three rounds of samples after the acknowledge the loop holds the seed and
  // ack equals seq.
  function automatic bit window_settled(int carrier);
    return accepted_count >= window_posted[carrier] + 3 * POSITIONS;
  endfunction

  function automatic logic [31:0] window_expected(int carrier, int word);
    case (word)
      WORD_SEQ, WORD_ACK: return 32'(window_seq[carrier]);
      WORD_SEED_PHASE, WORD_PHASE: return {8'h00, window_seed_phase[carrier]};
      WORD_SEED_FREQ, WORD_FREQ: return {{8{window_seed_freq[carrier][23]}}, window_seed_freq[carrier]};
      default: return '0;
    endcase
  endfunction

  // one access, timed from reg_req to reg_ack; one that waits far past its bound gets the input
  // stopped, which opens every window, so that the run goes on
  task automatic window_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit post,
                               input string what, output logic [31:0] rdata);
    bit acknowledged;
    bit answered;
    int waited;
    real cycles;
    real bound;
    port_settle();
    answered = 1'b0;
    fork
      begin
        reg_access(write, addr, data, rdata, acknowledged);
        answered = 1'b1;
      end
      begin
        waited = 0;
        while (!answered && waited < WINDOW_STOP) begin
          @(negedge reg_clk);
          waited++;
        end
        if (!answered) begin
          input_stopped = 1'b1;
        end
      end
    join
    if (!acknowledged) begin
      fail($sformatf("%s lost", what));
    end
    cycles = (ack_rise_ns - ack_raised_ns) / reg_clk_period_ns;
    bound = window_bound_ns(post) / reg_clk_period_ns;
    window_count[post]++;
    if (cycles > window_worst[post]) begin
      window_worst[post] = cycles;
    end
    if (cycles > bound) begin
      window_late[post]++;
      $display("late: %s acknowledged after %0.1f reg_clk cycles (bound %0.1f)%s", what, cycles, bound,
               input_stopped ? ", once the input had stopped" : "");
    end
    input_stopped = 1'b0;
  endtask

  task automatic window_read(input int carrier, input string where);
    int word;
    logic [31:0] data;
    word = WINDOW_WORD[window_turn % WINDOW_WORDS];
    window_turn++;
    if ((word == WORD_ACK || word == WORD_PHASE || word == WORD_FREQ) && !window_settled(carrier)) begin
      word = WORD_SEQ;
    end
    window_access(1'b0, entry_addr(carrier, word), '0, 1'b0,
                  $sformatf("ENTRY read of carrier %0d word %0d %s", carrier, word, where), data);
    reg_reads_checked++;
    if (data !== window_expected(carrier, word)) begin
      fail($sformatf("ENTRY read of carrier %0d word %0d %s gave %08h, expected %08h", carrier, word, where,
                     data, window_expected(carrier, word)));
    end
  endtask

  task automatic window_post(input int carrier, input string where);
    logic [31:0] unused;
    choice_random = shuffle(choice_random);
    window_staged_phase = choice_random[23:0];
    window_access(1'b1, ADDR_SEED_PHASE, {8'h00, window_staged_phase}, 1'b0, "SEED_PHASE write", unused);
    window_access(1'b1, ADDR_SEED_POST, 32'(carrier), 1'b1, $sformatf("seed post to carrier %0d %s", carrier, where),
                  unused);

    // the carrier's last seed has been taken, so its ack equals its seq
    window_seq[carrier] = next_sequence(window_seq[carrier], window_seq[carrier]);
    window_seed_phase[carrier] = window_staged_phase;
    window_seed_freq[carrier] = window_staged_freq;
    window_posted[carrier] = accepted_count;
  endtask

  task automatic port2_window_trials();
    int carriers;
    int place;
    int carrier;
    int part;
    int trial;
    int word;
    logic [31:0] config_word;
    logic [31:0] unused;
    string where;
    string what;

    reg_read_word(ADDR_CONFIG, config_word);
    carriers = int'(config_word[3:0]);
    if (carriers > WINDOW_CARRIERS) begin
      fail($sformatf("%0d carriers, the bench tracks %0d", carriers, WINDOW_CARRIERS));
      return;
    end

    // every ring row invalid and no frame start, so that every carrier stays idle
    reg_write_word(descriptor_addr(0, 0), '0);
    for (int row = 0; row < 16 * carriers; row++) begin
      reg_write_word(descriptor_addr(row, 1), '0);
    end
    for (carrier = 0; carrier < carriers; carrier++) begin
      window_seq[carrier] = '0;
      window_seed_phase[carrier] = '0;
      window_seed_freq[carrier] = '0;
      window_posted[carrier] = -3 * POSITIONS;
    end
    for (int i = 0; i < WINDOW_STREAM; i++) begin
      choice_random = shuffle(choice_random);
      sample_word[i] = {4'h0, 4'((i % (2 * carriers)) % carriers), choice_random[23:0]};
    end
    sample_total = WINDOW_STREAM;
    input_limit = WINDOW_STREAM;

    // one idle cycle a round in front of position q, from the next round on
    bubble_percent = 0;
    for (place = 0; place < 2 * carriers; place++) begin
      gap_first = (accepted_count / (2 * carriers) + 2) * 2 * carriers;
      gap_period = 2 * carriers;
      gap_place = place;
      gap_cycles = 1;
      wait (accepted_count >= gap_first);
      choice_random = shuffle(choice_random);
      window_staged_freq = choice_random[23:0];
      window_access(1'b1, ADDR_SEED_FREQ, {8'h00, window_staged_freq}, 1'b0, "SEED_FREQ write", unused);
      for (carrier = 0; carrier < carriers; carrier++) begin
        where = $sformatf("with an idle cycle before position %0d", place);
        window_read(carrier, where);
        window_post(carrier, where);
      end
    end

    // random bubbles
    gap_cycles = 0;
    for (part = 0; part < WINDOW_BUBBLES; part++) begin
      bubble_percent = WINDOW_BUBBLE_PERCENT[part];
      where = $sformatf("with %0d%% of input cycles idle", bubble_percent);
      for (trial = 0; trial < WINDOW_RANDOM; trial++) begin
        choice_random = shuffle(choice_random);
        carrier = int'(choice_random[15:0]) % carriers;
        // a post goes only to a carrier that has taken its last seed, so that its seq is known
        if (choice_random[16] && window_settled(carrier)) begin
          window_post(carrier, where);
        end else begin
          window_read(carrier, where);
        end
      end
    end
    if (accepted_count >= WINDOW_STREAM) begin
      fail("the stream ran out before the last access");
    end

    // with the input stopped, every posted seed has been taken
    input_stopped = 1'b1;
    wait (idle_cycles >= QUIET_CYCLES);
    reg_align();
    for (carrier = 0; carrier < carriers; carrier++) begin
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        word = WINDOW_WORD[i];
        reg_read_expect(entry_addr(carrier, word), window_expected(carrier, word), "entry once the input has stopped");
      end
    end

    for (int post = 0; post < 2; post++) begin
      what = post ? "seed posts" : "ENTRY reads and staging writes";
      $display("%0d %s, worst acknowledge %0.1f reg_clk cycles (bound %0.1f), %0d late", window_count[post], what,
               window_worst[post], window_bound_ns(post) / reg_clk_period_ns, window_late[post]);
      if (window_late[post] > 0) begin
        fail($sformatf("%0d of %0d %s acknowledged after their bound", window_late[post], window_count[post], what));
      end
    end
  endtask

  // Seed A is posted in the slot of preamble symbol 31 and taken by the carrier loop in the last
  // preamble slot, whose ack is then in flight until cycle 24 of that slot. Seed B is raised after
  // the last sample of that slot's round, planned to start its wait for port 2 in one of these
  // cycles of the slot, one a burst in the order of the case. A wait that starts by cycle 22, the
  // port-2 write-back, is granted there. The earliest cycles suit only carriers high in the round.
  localparam int SEED_TRIALS = 10;
  localparam int SEED_ARRIVAL [SEED_TRIALS] = '{17, 20, 22, 22, 23, 23, 24, 26, 31, 45};
  localparam int SEED_ROUND_GAP = 80;

  bit seed_busy;
  int seed_trials;
  int seed_at_writeback;
  int seed_after_writeback;

  // the round from sample first, offered so that it is taken from the given cycle on
  task automatic offer_round(input int first, input int cycle);
    wait (core_cycle >= cycle - 1);
    @(negedge clk);
    if (core_cycle != cycle - 1) begin
      fail($sformatf("round from sample %0d offered too late for cycle %0d", first, cycle));
    end
    round_hold = SAMPLE_LIMIT;
  endtask

  task automatic seed_post_planned(input case_event_t item, input int arrival);
    int slot;
    int place;
    int first;
    int rises;
    real rise;
    int start;
    int launch;
    int landed;
    slot = item.count - 1;
    place = 2 * int'(item.data[3:0]) + 1;
    first = slot - place;

    // the round starts once the last one has had its gap, so that a reg_clk rise clear of every
    // clk edge takes the request planned cycles after the slot's sample
    port_settle();
    rises = 0;
    rise = $realtime + reg_clk_period_ns / 2.0;
    start = rise_cycle(rise) + GRANT_EDGE - place - arrival;
    while (!rise_clear(rise) || start < core_cycle + 2 || start <= accept_cycle[first - 1] + SEED_ROUND_GAP) begin
      rises++;
      rise = rise + reg_clk_period_ns;
      start = rise_cycle(rise) + GRANT_EDGE - place - arrival;
    end
    launch = rise_cycle(rise);
    fork
      offer_round(first, start);
    join_none
    repeat (rises) @(negedge reg_clk);
    reg_write_word(item.addr, item.data);
    landed = request_cycle + GRANT_EDGE - accept_cycle[slot];
    if (request_cycle != launch || accept_cycle[first] != start) begin
      fail($sformatf("seed post after sample %0d taken in cycle %0d with its round from cycle %0d, planned %0d and %0d",
                     item.count, request_cycle, accept_cycle[first], launch, start));
    end
    if (accepted_count < first + POSITIONS || request_cycle <= accept_cycle[first + POSITIONS - 1]) begin
      fail($sformatf("seed post after sample %0d raised before the last sample of its round", item.count));
    end
    seed_at_writeback += landed <= SEED_WRITEBACK ? 1 : 0;
    seed_after_writeback += landed == SEED_WRITEBACK + 1 ? 1 : 0;
    $display("seed post after sample %0d waits for port 2 from cycle %0d of the slot, acknowledged in cycle %0d",
             item.count, landed, ack_cycle - accept_cycle[slot]);
  endtask

  // each trial is a post of seed A, the staging of seed B and the post of seed B
  task automatic run_seed_posts();
    int i;
    int slot;
    case_event_t item;
    i = 0;
    while (i + 3 < race_events.size()) begin
      if (race_events[i].addr != ADDR_SEED_POST || race_events[i + 3].addr != ADDR_SEED_POST) begin
        fail($sformatf("race writes after sample %0d are not a seed post, two staging writes and a seed post",
                       race_events[i].count));
        break;
      end
      item = race_events[i + 3];
      slot = item.count - 1;
      round_hold = slot - (2 * int'(item.data[3:0]) + 1);
      wait (accepted_count >= race_events[i].count);
      reg_align();
      reg_write_word(race_events[i].addr, race_events[i].data);
      reg_write_word(race_events[i + 1].addr, race_events[i + 1].data);
      reg_write_word(race_events[i + 2].addr, race_events[i + 2].data);
      seed_post_planned(item, SEED_ARRIVAL[seed_trials % SEED_TRIALS]);
      seed_trials++;
      i += 4;
    end
    if (i != race_events.size()) begin
      fail($sformatf("%0d race writes left over", race_events.size() - i));
    end
    seed_busy = 1'b0;
  endtask

  task automatic report_seed_posts();
    $display("%0d of %0d seed posts wait for port 2 from the write-back of the last preamble slot or earlier, %0d from the cycle after it",
             seed_at_writeback, seed_trials, seed_after_writeback);
    if (seed_at_writeback == 0 || seed_after_writeback == 0) begin
      fail("no seed post waits from the write-back or earlier, or none from the cycle after it");
    end
  endtask

  task automatic report_workload();
    real msym_per_s;
    if (!window_done) begin
      fail("throughput window never closed");
      return;
    end
    msym_per_s = real'(window_samples) / 2.0 / (real'(window_cycles) * clk_period_ns / 1000.0);
    $display("measured %0d samples in %0d cycles", window_samples, window_cycles);
    $display("FIGURE msym_per_s %0.2f", msym_per_s);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    $display("FIGURE data_symbols %0d", delivered_total);
    if (delivered_total != promised_symbols) begin
      fail($sformatf("%0d data symbols delivered, the descriptors ask for %0d", delivered_total, promised_symbols));
    end
  endtask

  task automatic watchdog();
    #(clk_period_ns * (4.0 * sample_total + 100000.0) + 1000.0 * (case_events.size() + final_addr.size() + 400));
    fail("watchdog expired");
    conclude();
  endtask

  initial begin
    errors = 0;
    reg_accesses = 0;
    reg_reads_checked = 0;
    sample_total = 0;
    event_cursor = 0;
    host_busy = 1'b0;
    level_check_busy = 1'b0;
    flow_busy = 1'b0;
    flow_hold = SAMPLE_LIMIT;
    round_hold = SAMPLE_LIMIT;
    input_stopped = 1'b0;
    gap_first = 0;
    gap_period = 1;
    gap_place = 0;
    gap_cycles = 0;
    own_words = 1'b0;
    pop_cycle = -1;
    pop_seen = -1;
    ready_since_reset = 1'b0;
    clear_first = 0;
    clear_last = 0;
    core_reset_cycle = 0;
    clk_rise_ns = 0.0;
    clk_step_ns = 0.0;
    core_release_ns = 0.0;
    port_reset_ns = 0.0;
    status_request_ns = 0.0;
    decode_known = 1'b0;
    decode_first = 0;
    decode_last = 0;
    status_judged = 0;
    status_exact = 0;
    status_open = 0;
    fill_delay = 0;
    stream_running = 1'b0;
    background_busy = 1'b0;
    accepted_count = 0;
    input_limit = 0;
    idle_cycles = 0;
    stuck_cycles = 0;
    ready_low_cycles = 0;
    out_index = 0;
    delivered_total = 0;
    monitor_segment = 0;
    core_resets_done = 0;
    output_idle_cycles = 0;
    case_done = 1'b0;
    core_reset_cycles = 0;
    reg_reset_cycles = 0;
    core_reset_reg_cycles = 0;
    reg_release_cycles = 0;
    core_judged = 1'b0;
    reg_judged = 1'b0;
    ack_owed = 1'b0;
    reg_req_seen = 1'b0;
    reg_ack_seen = 1'b0;
    reg_rdata_seen = '0;
    reg_request_seen = '0;
    reset_trials = 0;
    descriptor_low_held = '0;
    promised_symbols = 0;
    window_armed = 1'b0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_cycles = 0;
    window_samples = 0;
    window_start = 0;
    window_end = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    side_busy = 1'b0;
    side_acknowledged = 1'b0;
    side_rdata = '0;
    race_busy = 1'b0;
    race_hits = 0;
    seed_busy = 1'b0;
    seed_trials = 0;
    seed_at_writeback = 0;
    seed_after_writeback = 0;
    transfer_cycle = 0;
    transfer_carrier = '0;
    window_turn = 0;
    window_staged_phase = '0;
    window_staged_freq = '0;
    foreach (pair_count[side]) begin
      pair_count[side] = 0;
      pair_closest[side] = POSITIONS;
      window_late[side] = 0;
      window_count[side] = 0;
      window_worst[side] = 0.0;
    end
    request_cycle = 0;
    request_exact = 1'b0;
    ack_rise_ns = 0.0;
    ack_fall_ns = 0.0;
    poll_busy = 1'b0;
    poll_hold = 1'b0;
    poll_parked = 1'b0;
    records_taken = 0;
    swap_busy = 1'b0;
    swap_trials = 0;
    swap_torn = 0;
    block_hits = 0;
    block_trials = 0;
    timed_busy = 1'b0;
    fetch_writes = 0;
    fetch_hits = 0;
    ack_timed = 1'b0;
    ack_late = 1'b0;
    ack_raised_ns = 0.0;
    ack_raised_sample = 0;
    foreach (ack_worst[kind]) begin
      ack_worst[kind] = 0.0;
      ack_count[kind] = 0;
    end
    core_cycle = 0;
    ack_cycle = 0;
    foreach (spare_word[row]) begin
      spare_word[row] = '0;
    end

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_carrier = '0;
    in_frame = 1'b0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // test settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.5;
    end
    // a little off 20 ns so that the reg_clk edges drift across every phase of clk
    reg_clk_period_ns = 20.012;
    input_random = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    ready_random = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
    choice_random = 32'h1B87_3593 ^ (32'(seed) * 32'hC2B2_AE35);
    case_name = test_name;
    bubble_percent = 25;
    ready_percent = 80;
    ready_mode = READY_RANDOM;
    measure_throughput = 1'b0;
    case (test_name)
      "workload": begin
        bubble_percent = 0;
        ready_mode = READY_ALWAYS;
        measure_throughput = 1'b1;
      end
      "backpressure": begin
        case_name = "workload";
        ready_mode = READY_BLOCKED;
      end
      "drift_pos", "drift_neg": begin
        bubble_percent = 5;
      end
      "seed_race", "desc_race", "desc_idle", "result_clear", "result_poll": begin
        bubble_percent = 0;
        ready_mode = READY_ALWAYS;
      end
      "core_reset", "reg_reset", "regs", "frame", "tags", "reset_clear", "grant_block": begin
      end
      "output_spacing": begin
        bubble_percent = 0;
        ready_mode = READY_ALWAYS;
      end
      "port2_window": begin
        ready_mode = READY_ALWAYS;
        sample_total = WINDOW_STREAM;
      end
      "seed_ack": begin
        bubble_percent = 0;
        ready_mode = READY_ALWAYS;
        gap_period = POSITIONS;
        gap_cycles = SEED_ROUND_GAP;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        conclude();
      end
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, clk_period_ns, reg_clk_period_ns);

    if (test_name != "port2_window") begin
      load_case();
    end
    ack_bound = ack_bound_cycles(clk_period_ns);
    if (timed_events.size() > 0 && ack_bound == 0) begin
      $error("no DESC acknowledge bound for a clk period of %0.3f ns, only for 6.667 and 7.5 ns", clk_period_ns);
      fail($sformatf("no DESC acknowledge bound for a clk period of %0.3f ns, only for 6.667 and 7.5 ns", clk_period_ns));
    end
    if (errors > 0) begin
      conclude();
    end

    fork
      watchdog();
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // start reg_clk away from any clk edge
        #(2.9 + 0.37 * (seed % 7));
        forever begin
          #(reg_clk_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    // power-on reset of both sides
    wait (core_reset_cycles >= 16 && reg_reset_cycles >= 6);
    reg_align();
    reg_rst_n = 1'b1;
    #(3.1 * clk_period_ns);
    rst_n = 1'b1;
    repeat (8) reg_align();

    if (test_name == "port2_window") begin
      port2_window_trials();
      repeat (QUIET_CYCLES) @(posedge clk);
      conclude();
    end

    if (test_name == "core_reset" || test_name == "reg_reset") begin
      write_spare_rows();
    end

    // one idle input cycle halfway, which moves every later slot to the other clock parity
    if (test_name == "output_spacing") begin
      gap_first = sample_total / 2;
      gap_period = SAMPLE_LIMIT;
      gap_cycles = 1;
    end
    foreach (descriptor_rows[i]) begin
      reg_write_word(descriptor_addr(descriptor_rows[i], 0), descriptor_words[i][31:0]);
      reg_write_word(descriptor_addr(descriptor_rows[i], 1), descriptor_words[i][63:32]);
    end

    if (measure_throughput) begin
      window_start = sample_total / 16;
      window_end = next_limit(window_start);
      if (window_end - window_start < 1024) begin
        fail($sformatf("only %0d samples between events to measure throughput", window_end - window_start));
      end
      window_armed = 1'b1;
    end

    if (test_name == "backpressure") begin
      level_check_busy = 1'b1;
      fork
        check_backpressure_level();
      join_none
    end
    if (core_reset_events == 0 && race_events.size() == 0 && timed_events.size() == 0
        && test_name != "workload" && test_name != "reg_reset" && test_name != "result_poll") begin
      stream_running = 1'b1;
      background_busy = 1'b1;
      fork
        background_reads();
      join_none
    end
    if (flow_events.size() > 0) begin
      flow_busy = 1'b1;
      fork
        run_flow_accesses();
      join_none
    end
    if (race_events.size() > 0 && test_name == "seed_ack") begin
      seed_busy = 1'b1;
      fork
        run_seed_posts();
      join_none
    end else if (race_events.size() > 0) begin
      race_busy = 1'b1;
      fork
        run_race_writes();
      join_none
    end
    if (timed_events.size() > 0) begin
      timed_busy = 1'b1;
      fork
        run_timed_accesses();
      join_none
    end
    if (test_name == "result_poll" || test_name == "reset_clear") begin
      poll_busy = 1'b1;
      fork
        poll_results();
      join_none
    end
    if (test_name == "result_poll") begin
      swap_busy = 1'b1;
      fork
        swapped_reads();
      join_none
    end
    run_case_stream();
    wait (!flow_busy && !race_busy && !seed_busy && !timed_busy && !poll_busy && !swap_busy);
    stream_running = 1'b0;
    wait (!level_check_busy && !background_busy);
    if (test_name == "backpressure" || test_name == "regs") begin
      check_final_level();
    end
    drain_output();
    final_reads();
    case_done = 1'b1;
    check_quiet_seed_posts();

    case (test_name)
      "workload": report_workload();
      "core_reset": begin
        throttle_trials();
        core_reset_sweep();
        check_posts_after_reset();
      end
      "reg_reset": reg_reset_sweep();
      "regs": check_seed_posts_in_traffic();
      "seed_race", "desc_race", "result_clear": report_races();
      "result_poll": report_swaps();
      "grant_block": grant_block_trials();
      "desc_idle": report_acknowledges();
      "output_spacing": report_spacing();
      "seed_ack": report_seed_posts();
      default: begin
      end
    endcase

    repeat (QUIET_CYCLES) @(posedge clk);
    conclude();
  end

endmodule
