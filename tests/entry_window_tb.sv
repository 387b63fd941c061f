module entry_window_tb;
  import ctr_pkg::*;

  localparam logic [11:0] ENTRY_ADDRESS = 12'h200;
  localparam logic [11:0] DESC_ADDRESS = 12'h400;
  localparam int STATE_WORD = 16;
  localparam int DESCRIPTOR_ROWS = DESCRIPTORS_PER_CARRIER * CARRIERS;

  localparam int ROUNDS = 2;
  // the last carrier whose first port-2 read after a reset comes before the first write-back
  localparam int LAST_CARRIER = 8;
  localparam int OFFSETS = 3;
  localparam int OFFSET_STEP = 3;
  localparam int ACK_LIMIT = 200;
  // a little under 20 ns, so that the reg_clk edges drift across the phases of clk
  localparam real REG_CLK_PERIOD_NS = 19.97;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [3:0]  in_carrier = '0;
  logic        in_frame = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  real  clk_period_ns;
  int   errors = 0;
  int   seed;
  event slot_started;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 6.667;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(REG_CLK_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // register port host
  task automatic wait_ack(input logic level, input logic [11:0] address);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        $display("BENCH FAIL reg_ack stays %b at %03h", !level, address);
        $finish;
      end
    end
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, address);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0, address);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // samples from stream position 0 at the full rate, in_ready judged between edges
  task automatic send_stream(input int samples, input int watched);
    for (int position = 0; position < samples; position++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_carrier = 4'(position % CARRIERS);
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      while (!in_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      if (position == watched) begin
        -> slot_started;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // A stream that ends on a slot of carrier k leaves k in port 2's write register, and a core
  // reset keeps it there. In the next stream carrier k's first slot takes the descriptor of
  // row 16k and enters the wait state. Entry reads of carrier k raised after that slot's
  // port-2 read must wait for its write-back, although the write register already names k,
  // and return the wait state.
  initial begin
    logic [31:0] state;
    int          trials;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // both resets fall at power-up, so that their flops clear at once
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);

    // every ring row without a valid descriptor, and no frame, so no burst starts
    reg_write_word(DESC_ADDRESS, '0);
    for (int row = 0; row < DESCRIPTOR_ROWS; row++) begin
      reg_write_word(DESC_ADDRESS + 12'(2 * row + 1), '0);
    end

    trials = 0;
    for (int carrier = 0; carrier <= LAST_CARRIER; carrier++) begin
      for (int offset = 0; offset < OFFSETS * OFFSET_STEP; offset += OFFSET_STEP) begin
        core_reset();
        send_stream(ROUNDS * POSITIONS + 2 * carrier + 2, -1);
        repeat (2 * LOOP_BOUND) @(negedge clk);
        reg_write_word(DESC_ADDRESS, 32'h0000_0010);
        reg_write_word(DESC_ADDRESS + 12'(2 * DESCRIPTORS_PER_CARRIER * carrier + 1), 32'h8000_0000);
        core_reset();
        fork
          send_stream(ROUNDS * POSITIONS, 2 * carrier + 1);
          begin
            @(slot_started);
            repeat (offset) @(negedge clk);
            reg_read_word(ENTRY_ADDRESS + 12'(32 * carrier + STATE_WORD), state);
            if (state !== 32'(STATE_WAIT)) begin
              $display("carrier %0d, %0d cycles after its slot: state %0d, %0d expected", carrier, offset,
                       state, STATE_WAIT);
              errors++;
            end
          end
        join
        repeat (2 * LOOP_BOUND) @(negedge clk);
        trials++;
      end
    end

    $display("%0d entry reads raised across a carrier's first update after a core reset", trials);
    if (errors > 0) begin
      $display("BENCH FAIL %0d reads differ", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
