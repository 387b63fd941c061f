module ctr_regfile
  import ctr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    rd0_en,
  input  logic                    rd0_update,
  input  logic [CARRIER_BITS-1:0] rd0_carrier,
  output entry_t                  rd0_entry,
  input  logic                    rd1_en,
  input  logic                    rd1_update,
  input  logic [CARRIER_BITS-1:0] rd1_carrier,
  output entry_t                  rd1_entry,
  input  logic                    rd2_en,
  input  logic                    rd2_update,
  input  logic [CARRIER_BITS-1:0] rd2_carrier,
  output entry_t                  rd2_entry,

  input  logic                    wr0_en,
  input  logic [CARRIER_BITS-1:0] wr0_carrier,
  input  timing_group_t           wr0_data,
  input  logic                    wr1_en,
  input  logic [CARRIER_BITS-1:0] wr1_carrier,
  input  carrier_group_t          wr1_data,
  input  logic                    wr2_en,
  input  logic [CARRIER_BITS-1:0] wr2_carrier,
  input  logic                    wr2_control,
  input  control_group_t          wr2_control_data,
  input  logic                    wr2_acquisition,
  input  acquisition_group_t      wr2_acquisition_data,

  input  logic [CARRIER_BITS-1:0] seed_carrier,
  output logic [15:0]             seed_phase_high
);

  localparam int PORTS = 3;

  // write decode
  logic [CARRIERS-1:0] timing_write;
  logic [CARRIERS-1:0] carrier_write;
  logic [CARRIERS-1:0] control_write;
  logic [CARRIERS-1:0] acquisition_write;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      timing_write[c] = wr0_en && (wr0_carrier == CARRIER_BITS'(c));
      carrier_write[c] = wr1_en && (wr1_carrier == CARRIER_BITS'(c));
      control_write[c] = wr2_en && wr2_control && (wr2_carrier == CARRIER_BITS'(c));
      acquisition_write[c] = wr2_en && wr2_acquisition && (wr2_carrier == CARRIER_BITS'(c));
    end
  end

  // entry storage
  timing_group_t timing_state [CARRIERS];
  carrier_group_t carrier_state [CARRIERS];
  control_group_t control_state [CARRIERS];
  acquisition_group_t acquisition_state [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_entry
    logic timing_clock;
    logic carrier_clock;
    logic control_clock;
    logic acquisition_clock;
    timing_group_t timing_value;
    carrier_group_t carrier_value;
    control_group_t control_value;
    acquisition_group_t acquisition_value;

    assign timing_state[c] = timing_value;
    assign carrier_state[c] = carrier_value;
    assign control_state[c] = control_value;
    assign acquisition_state[c] = acquisition_value;

    ctr_clock_gate u_timing_gate (
      .clk(clk),
      .enable(timing_write[c]),
      .scan_mode(scan_mode),
      .gclk(timing_clock)
    );

    ctr_clock_gate u_carrier_gate (
      .clk(clk),
      .enable(carrier_write[c]),
      .scan_mode(scan_mode),
      .gclk(carrier_clock)
    );

    ctr_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_write[c]),
      .scan_mode(scan_mode),
      .gclk(control_clock)
    );

    ctr_clock_gate u_acquisition_gate (
      .clk(clk),
      .enable(acquisition_write[c]),
      .scan_mode(scan_mode),
      .gclk(acquisition_clock)
    );

    always_ff @(posedge timing_clock or negedge rst_n) begin
      if (!rst_n) begin
        timing_value <= '0;
      end else begin
        timing_value <= wr0_data;
      end
    end

    always_ff @(posedge carrier_clock or negedge rst_n) begin
      if (!rst_n) begin
        carrier_value <= '0;
      end else begin
        carrier_value <= wr1_data;
      end
    end

    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        control_value <= '0;
      end else begin
        control_value <= wr2_control_data;
      end
    end

    always_ff @(posedge acquisition_clock or negedge rst_n) begin
      if (!rst_n) begin
        acquisition_value <= '0;
      end else begin
        acquisition_value <= wr2_acquisition_data;
      end
    end
  end

  // read ports
  logic                    read_enable [PORTS];
  logic                    read_update [PORTS];
  logic [CARRIER_BITS-1:0] read_carrier [PORTS];
  entry_t                  read_register [PORTS];

  assign read_enable[0] = rd0_en;
  assign read_enable[1] = rd1_en;
  assign read_enable[2] = rd2_en;
  assign read_update[0] = rd0_update;
  assign read_update[1] = rd1_update;
  assign read_update[2] = rd2_update;
  assign read_carrier[0] = rd0_carrier;
  assign read_carrier[1] = rd1_carrier;
  assign read_carrier[2] = rd2_carrier;

  assign rd0_entry = read_register[0];
  assign rd1_entry = read_register[1];
  assign rd2_entry = read_register[2];

  for (genvar p = 0; p < PORTS; p++) begin : g_read
    logic [CARRIERS-1:0] select;
    entry_t              stored;
    entry_t              value;
    logic                read_clock;
    entry_t              held;

    assign read_register[p] = held;

    always_comb begin
      for (int c = 0; c < CARRIERS; c++) begin
        select[c] = read_carrier[p] == CARRIER_BITS'(c);
      end
    end

    always_comb begin
      stored = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (select[c]) begin
          stored.timing = timing_state[c];
          stored.carrier = carrier_state[c];
          stored.control = control_state[c];
          stored.acquisition = acquisition_state[c];
        end
      end
    end

    // same-cycle bypass per group
    always_comb begin
      value = stored;
      if (|(timing_write & select)) begin
        value.timing = wr0_data;
      end
      if (|(carrier_write & select)) begin
        value.carrier = wr1_data;
      end
      if (|(control_write & select)) begin
        value.control = wr2_control_data;
      end
      if (|(acquisition_write & select)) begin
        value.acquisition = wr2_acquisition_data;
      end
    end

    ctr_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_enable[p]),
      .scan_mode(scan_mode),
      .gclk(read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= value;
      end
    end
  end

  // The result record takes the seed phase of its carrier in the cycle of the slot's write-back,
  // when no read port holds that carrier, so it is read here without a register.
  logic [CARRIERS-1:0] seed_select;

  always_comb begin
    seed_phase_high = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      seed_select[c] = seed_carrier == CARRIER_BITS'(c);
      if (seed_select[c]) begin
        seed_phase_high = acquisition_state[c].seed_phase[23:8];
      end
    end
    if (|(acquisition_write & seed_select)) begin
      seed_phase_high = wr2_acquisition_data.seed_phase[23:8];
    end
  end

`ifndef SYNTHESIS
  // loop bound and single writer, with the group whose write ends each port's update first
  localparam int GROUPS = 4;

  logic [CARRIERS-1:0] write_select [GROUPS];
  logic [CARRIERS-1:0] update_pending [PORTS];
  int unsigned         update_age [PORTS][CARRIERS];

  assign write_select[0] = timing_write;
  assign write_select[1] = carrier_write;
  assign write_select[2] = control_write;
  assign write_select[3] = acquisition_write;

  // the checker arms at the first reset, so that a random start is not reported
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed <= 1'b1;
    end
  end

  // the reset is compared with 1 so that a four-state start, before the reset reaches the
  // register file, is not reported
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        update_pending[p] <= '0;
        for (int c = 0; c < CARRIERS; c++) begin
          update_age[p][c] <= 0;
        end
      end
    end else if (armed) begin
      assert (!wr0_en || wr0_carrier < CARRIER_BITS'(CARRIERS))
        else $error("port 0 writes carrier %0d, outside the register file", wr0_carrier);
      assert (!wr1_en || wr1_carrier < CARRIER_BITS'(CARRIERS))
        else $error("port 1 writes carrier %0d, outside the register file", wr1_carrier);
      assert (!wr2_en || wr2_carrier < CARRIER_BITS'(CARRIERS))
        else $error("port 2 writes carrier %0d, outside the register file", wr2_carrier);

      for (int g = 0; g < GROUPS; g++) begin
        assert ($onehot0(write_select[g]))
          else $error("group %0d written in more than one entry", g);
      end

      // an acquisition group inside a port-2 update is written only by that update's write-back
      for (int c = 0; c < CARRIERS; c++) begin
        assert (!(update_pending[2][c] && acquisition_write[c] && !control_write[c]))
          else $error("port 2 carrier %0d: acquisition group written inside a slot update", c);
      end

      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          logic read_now;
          read_now = read_enable[p] && read_update[p] && read_carrier[p] == CARRIER_BITS'(c);

          if (update_pending[p][c] && !write_select[p][c]) begin
            assert (update_age[p][c] < LOOP_BOUND)
              else $error("port %0d carrier %0d: no write-back within %0d cycles", p, c, LOOP_BOUND);
            assert (!read_now)
              else $error("port %0d carrier %0d: update read before the write-back", p, c);
          end

          update_pending[p][c] <= read_now || (update_pending[p][c] && !write_select[p][c]);
          update_age[p][c] <= read_now ? 1 : update_age[p][c] + 1;
        end
      end
    end
  end
`endif

endmodule
