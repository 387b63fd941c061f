`timescale 1ns/1ps

module reset_outputs_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real PORT_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 40;
  localparam int ACK_TIMEOUT = 200;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(PORT_PERIOD / 2) reg_clk = !reg_clk;

  snowcap_ctr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_i(12'd0),
    .in_q(12'd0),
    .in_carrier(4'd0),
    .in_frame(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(12'h000),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // unknown samples after the resets
  bit checking = 1'b0;
  int core_samples = 0;
  int port_samples = 0;
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;
  int unknown_reg_ack = 0;
  real first_unknown = -1.0;

  always @(posedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(in_ready)) unknown_in_ready++;
      if ($isunknown(out_valid)) unknown_out_valid++;
      if ($isunknown({in_ready, out_valid}) && first_unknown < 0) first_unknown = $realtime;
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      port_samples++;
      if ($isunknown(reg_ack)) unknown_reg_ack++;
      if ($isunknown(reg_ack) && first_unknown < 0) first_unknown = $realtime;
    end
  end

  // one register read
  task automatic read_register(output bit done);
    int waited = 0;
    done = 1'b0;
    @(negedge reg_clk) reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk) waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk) waited++;
    end
    done = waited < ACK_TIMEOUT;
  endtask

  initial begin
    bit done;

    repeat (RESET_CYCLES) @(negedge reg_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge reg_clk);
    read_register(done);
    repeat (IDLE_CYCLES) @(negedge reg_clk);

    $display("reset samples clk %0d reg_clk %0d", core_samples, port_samples);
    $display("reset unknown in_ready %0d out_valid %0d reg_ack %0d first %0.1f ns",
             unknown_in_ready, unknown_out_valid, unknown_reg_ack, first_unknown);
    $display("reset access %s", done ? "done" : "timeout");
    $finish;
  end

endmodule
