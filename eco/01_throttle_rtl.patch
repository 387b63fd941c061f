--- a/rtl/ctr_reg_port.sv
+++ b/rtl/ctr_reg_port.sv
@@ -241,6 +241,26 @@
   // load to the low address bit
   assign memory_write = (is_descriptor || is_result) && access_write && high_half;
 
+  // queue throttle, sticky until a STATUS write clears it (from release 2.3)
+  logic throttle_seen;
+  logic throttle_clear;
+  logic throttled;
+
+  assign throttle_clear = (core_state == CORE_DECODE) && access_write
+                          && (access_address == ADDRESS_STATUS) && access_wdata[2];
+
+  // The almost-full level is registered once, so that the bit reads 1 from the cycle in which
+  // the input unit's held copy of the flag lowers in_ready. A set wins over a clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      throttle_seen <= 1'b0;
+      throttled <= 1'b0;
+    end else begin
+      throttle_seen <= queue_level >= 10'(QUEUE_WORDS - QUEUE_MARGIN);
+      throttled <= throttle_seen || (throttled && !throttle_clear);
+    end
+  end
+
   // local registers
   logic [23:0] seed_phase;
   logic [23:0] seed_freq;
@@ -251,7 +271,7 @@
     case (access_address)
       ADDRESS_ID: local_data = ID_VALUE;
       ADDRESS_CONFIG: local_data = {18'd0, 6'(PREAMBLE_SYMBOLS), 4'd0, 4'(CARRIERS)};
-      ADDRESS_STATUS: local_data = {30'd0, frame_valid, tag_mismatch};
+      ADDRESS_STATUS: local_data = {29'd0, throttled, frame_valid, tag_mismatch};
       ADDRESS_QUEUE_LEVEL: local_data = {22'd0, queue_level};
       ADDRESS_SEED_PHASE: local_data = {8'd0, seed_phase};
       ADDRESS_SEED_FREQ: local_data = {{8{seed_freq[23]}}, seed_freq};
