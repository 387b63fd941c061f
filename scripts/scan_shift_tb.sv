`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  snowcap_ctr dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_i(12'd0),
    .in_q(12'd0),
    .in_carrier(4'd0),
    .in_frame(1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int    cycles;
  string shifted [CHAINS];
  string observed [CHAINS];

  // Each phase pulses one clock only, so a chain that also moves on the other clock shows up
  // as a change of its output in the other phase. The output is sampled before the edge.
  task automatic run_phase(input string clock_name);
    for (int k = 0; k < CHAINS; k++) begin
      shifted[k] = "";
      observed[k] = "";
    end

    repeat (cycles) begin
      scan_in = 8'($urandom);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        shifted[k] = {shifted[k], $sformatf("%b", scan_in[k])};
        observed[k] = {observed[k], $sformatf("%b", scan_out[k])};
      end
      #(PERIOD / 4);
      if (clock_name == "clk") clk = 1'b1;
      else reg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("shift %s chain %0d in %s", clock_name, k, shifted[k]);
      $display("shift %s chain %0d out %s", clock_name, k, observed[k]);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    run_phase("clk");
    run_phase("reg_clk");
    $display("shift done");
    $finish;
  end

endmodule
