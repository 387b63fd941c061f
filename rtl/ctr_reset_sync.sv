module ctr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic mem_block
);

  logic meta;
  logic sampled;
  logic held;

  // the reset is applied on a clock edge in both directions, so no flop that drives a memory
  // input changes between edges, and the memory enables are blocked one cycle earlier
  always_ff @(posedge clk) begin
    meta <= rst_n;
    sampled <= meta;
    held <= sampled;
  end

  assign rst_sync_n = scan_mode ? rst_n : held;
  assign mem_block = !scan_mode && !(sampled && held);

endmodule
