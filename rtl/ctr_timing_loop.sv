module ctr_timing_loop
  import ctr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    slot_start,
  input  logic [CARRIER_BITS-1:0] slot_carrier,
  input  logic [11:0]             slot_round,
  input  logic                    slot_frame_valid,

  output logic                    rd0_en,
  output logic                    rd0_update,
  output logic [CARRIER_BITS-1:0] rd0_carrier,
  input  entry_t                  rd0_entry,

  output logic                    farrow_load,
  output logic [2:0]              farrow_base,
  output logic [15:0]             farrow_mu,
  input  logic signed [13:0]      interpolant_i,
  input  logic signed [13:0]      interpolant_q,

  output logic                    capture,
  output logic [5:0]              capture_index,

  output logic                    wr0_en,
  output logic [CARRIER_BITS-1:0] wr0_carrier,
  output timing_group_t           wr0_data,

  output logic                    clamp,
  output logic [15:0]             timing_lock
);

  localparam int LAST_CYCLE = 14;

  typedef enum logic [1:0] {
    MODE_HOLD,
    MODE_START,
    MODE_TRACK
  } mode_t;

  typedef struct packed {
    mode_t                   mode;
    logic [CARRIER_BITS-1:0] carrier;
    timing_group_t           timing;
  } slot_t;

  // slot position, bit k set in cycle k of a slot
  logic [LAST_CYCLE:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_CYCLE-1:1], slot_start};
    end
  end

  // port 0 read, cycle 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd0_en <= 1'b0;
    end else begin
      rd0_en <= slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      rd0_carrier <= slot_carrier;
    end
  end

  assign rd0_update = rd0_en;

  // entry arrives from the register file, cycle 3
  logic [11:0]             round;
  logic                    round_frame_valid;
  logic [CARRIER_BITS-1:0] carrier;
  timing_group_t           timing;
  logic [1:0]              state;
  logic [11:0]             start;
  logic [5:0]              index;
  logic                    arrival_clock;

  ctr_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(valid[2]),
    .scan_mode(scan_mode),
    .gclk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    round <= slot_round;
    round_frame_valid <= slot_frame_valid;
    carrier <= rd0_carrier;
    timing <= rd0_entry.timing;
    state <= rd0_entry.control.state;
    start <= rd0_entry.control.start;
    index <= rd0_entry.control.index[5:0];
  end

  // burst start and mode
  logic  burst_start;
  mode_t mode;

  assign burst_start = state == STATE_WAIT && round_frame_valid && round == start;

  always_comb begin
    if (burst_start) begin
      mode = MODE_START;
    end else if (state == STATE_PREAMBLE || state == STATE_DATA) begin
      mode = MODE_TRACK;
    end else begin
      mode = MODE_HOLD;
    end
  end

  assign farrow_load = valid[3];
  assign farrow_base = burst_start ? 3'(BASE_CENTRE) : timing.base;
  assign farrow_mu = burst_start ? 16'h8000 : timing.mu;

  assign capture = valid[3] && (burst_start || state == STATE_PREAMBLE);
  assign capture_index = burst_start ? 6'd0 : index;

  // slot state held for the loop update, one stage per two cycles
  slot_t              stage [1:5];
  logic [5:1]         stage_clock;
  logic signed [13:0] mid_i;
  logic signed [13:0] mid_q;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic signed [13:0] error_mid_i;
  logic signed [13:0] error_mid_q;
  slot_t              detected;

  // from cycle 9 on the chain carries the previous interpolant that this slot writes back
  always_comb begin
    detected = stage[2];
    if (stage[2].mode != MODE_HOLD) begin
      detected.timing.prev_i = interpolant_i;
      detected.timing.prev_q = interpolant_q;
    end
  end

  for (genvar j = 1; j <= 5; j++) begin : g_stage
    slot_t held;

    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(valid[2 + 2 * j]),
      .scan_mode(scan_mode),
      .gclk(stage_clock[j])
    );

    if (j == 1) begin : g_first
      always_ff @(posedge stage_clock[j]) begin
        held <= '{mode: mode, carrier: carrier, timing: timing};
      end
    end else if (j == 3) begin : g_detected
      always_ff @(posedge stage_clock[j]) begin
        held <= detected;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[j]) begin
        held <= stage[j - 1];
      end
    end

    assign stage[j] = held;
  end

  // interpolants, mid-symbol in cycle 7 and on-time in cycle 8
  logic mid_clock;

  ctr_clock_gate u_mid_gate (
    .clk(clk),
    .enable(valid[7]),
    .scan_mode(scan_mode),
    .gclk(mid_clock)
  );

  always_ff @(posedge mid_clock) begin
    mid_i <= interpolant_i;
    mid_q <= interpolant_q;
  end

  always_ff @(posedge stage_clock[3]) begin
    difference_i <= 15'(stage[2].timing.prev_i) - 15'(interpolant_i);
    difference_q <= 15'(stage[2].timing.prev_q) - 15'(interpolant_q);
    error_mid_i <= mid_i;
    error_mid_q <= mid_q;
  end

  // gardner detector, products then sum
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [29:0] error_raw;
  logic signed [19:0] error;
  logic               product_clock;

  ctr_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid[9]),
    .scan_mode(scan_mode),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_i <= difference_i * error_mid_i;
    product_q <= difference_q * error_mid_q;
  end

  assign error_raw = 30'(product_i) + 30'(product_q);

  always_ff @(posedge stage_clock[4]) begin
    error <= 20'(error_raw >>> TIMING_ERROR_SHIFT);
  end

  // loop filter, integrator first
  logic signed [19:0] integrator;
  logic signed [19:0] proportional;
  logic [15:0]        error_size;
  logic [19:0]        error_magnitude;
  logic               filter_clock;

  assign error_magnitude = error[19] ? 20'(-error) : 20'(error);

  ctr_clock_gate u_filter_gate (
    .clk(clk),
    .enable(valid[11]),
    .scan_mode(scan_mode),
    .gclk(filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    integrator <= stage[4].timing.tint + (error >>> TIMING_KI_SHIFT);
    proportional <= error >>> TIMING_KP_SHIFT;
    error_size <= (error_magnitude > 20'd65535) ? 16'hFFFF : error_magnitude[15:0];
  end

  // new position, base clamp and lock average
  logic signed [21:0] position;
  logic signed [5:0]  base_raw;
  logic               base_low;
  logic               base_high;
  logic signed [16:0] lock_step;
  logic [15:0]        mu_next;
  logic [2:0]         base_next;
  logic [15:0]        lock_next;
  logic signed [19:0] integrator_held;

  assign position = $signed({3'b000, stage[4].timing.base, stage[4].timing.mu})
                    + 22'(integrator) + 22'(proportional);
  assign base_raw = 6'(position >>> 16);
  assign base_low = base_raw < 6'sd2;
  assign base_high = base_raw > 6'sd5;
  assign lock_step = 17'($signed({1'b0, error_size}) - $signed({1'b0, stage[4].timing.tlock})) >>> 4;

  always_ff @(posedge stage_clock[5]) begin
    mu_next <= position[15:0];
    if (base_low) begin
      base_next <= 3'(BASE_LOW);
    end else if (base_high) begin
      base_next <= 3'(BASE_HIGH);
    end else begin
      base_next <= base_raw[2:0];
    end
    clamp <= stage[4].mode == MODE_TRACK && (base_low || base_high);
    lock_next <= 16'(17'(stage[4].timing.tlock) + lock_step);
    integrator_held <= integrator;
  end

  assign timing_lock = lock_next;

  // write-back selection, cycle 13
  timing_group_t tracked;
  timing_group_t started;
  timing_group_t written;

  always_comb begin
    tracked = stage[5].timing;
    tracked.mu = mu_next;
    tracked.base = base_next;
    tracked.tint = integrator_held;
    tracked.tlock = lock_next;

    started = stage[5].timing;
    started.mu = 16'h8000;
    started.base = 3'(BASE_CENTRE);
    started.tint = '0;

    case (stage[5].mode)
      MODE_TRACK: written = tracked;
      MODE_START: written = started;
      default: written = stage[5].timing;
    endcase
  end

  timing_group_t           result;
  logic [CARRIER_BITS-1:0] result_carrier;
  logic                    result_clock;

  ctr_clock_gate u_result_gate (
    .clk(clk),
    .enable(valid[13]),
    .scan_mode(scan_mode),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= written;
    result_carrier <= stage[5].carrier;
  end

  // write-back across to the register file, cycle 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_en <= 1'b0;
    end else begin
      wr0_en <= valid[LAST_CYCLE];
    end
  end

  logic write_clock;

  ctr_clock_gate u_write_gate (
    .clk(clk),
    .enable(valid[LAST_CYCLE]),
    .scan_mode(scan_mode),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr0_carrier <= result_carrier;
    wr0_data <= result;
  end

endmodule
