module ctr_sram_256x48 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        block,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [47:0] macro_data;

  assign memory_enable = enable && !block;
  assign write_enable = memory_enable && write;
  assign read_enable = memory_enable && !write;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DOUT(macro_data),
    .A_BM({48{1'b1}}),
    .A_DLY(1'b1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

  // The macro output changes only at a read's edge, so the read register loads only in the
  // cycle after a read, which gives it the value it would hold if it loaded every cycle.
  logic read_issued;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  ctr_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_mode(scan_mode),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
