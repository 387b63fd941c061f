module ctr_acquisition
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               slot,
  input  logic               acquire,
  input  logic [5:0]         acquire_index,

  input  entry_t             rd1_entry,
  input  logic [15:0]        angle,

  output logic [15:0]        acq_first,
  output logic [15:0]        acq_prev,
  output logic signed [20:0] acq_sum_a,
  output logic signed [20:0] acq_sum_d,
  output logic [23:0]        seed_phase,
  output logic signed [23:0] seed_freq,
  output logic [3:0]         seq,
  output logic               acquired
);

  localparam int LAST_CYCLE = 20;
  localparam int CONVERTER_PAD = 10 - CONVERTER_LATENCY;

  // widened so every six-bit index reads inside it
  localparam logic [127:0] QUADRANTS = 128'(PREAMBLE_QUADRANTS);

  typedef struct packed {
    logic [5:0]         index;
    logic [3:0]         ack;
    logic [3:0]         seq;
    logic signed [23:0] seed_freq;
    logic [23:0]        seed_phase;
    logic signed [20:0] sum_d;
    logic signed [20:0] sum_a;
    logic [15:0]        prev;
    logic [15:0]        first;
  } slot_t;

  typedef struct packed {
    logic               first_symbol;
    logic               last_symbol;
    logic [15:0]        expected;
    logic [15:0]        prev_target;
    logic [15:0]        first_target;
    logic [23:0]        seed_base;
    logic [3:0]         seq;
    logic [3:0]         seq_next;
    logic signed [23:0] seed_freq;
    logic [23:0]        seed_phase;
    logic signed [20:0] sum_d;
    logic signed [20:0] sum_a;
    logic [15:0]        first;
  } prepared_t;

  // slot position, bit k set in cycle k of a slot, and the slot's acquire flag
  // The flag is carried in ungated flops, because in a gated stage it would be loaded only in
  // acquiring slots and could never be cleared.
  logic [LAST_CYCLE:7] valid;
  logic [LAST_CYCLE:7] acquiring;
  logic [LAST_CYCLE:7] open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      acquiring <= '0;
    end else begin
      valid <= {valid[LAST_CYCLE-1:7], slot};
      acquiring <= {acquiring[LAST_CYCLE-1:7], acquire};
    end
  end

  assign open = valid & acquiring;

  // port 1 reads inside the port 2 update of the same slot, so its acquisition group is the
  // one that port 2 writes back, and its acknowledge is the previous slot's
  slot_t arrival;

  always_comb begin
    arrival.index = acquire_index;
    arrival.ack = rd1_entry.carrier.ack;
    arrival.seq = rd1_entry.acquisition.seq;
    arrival.seed_freq = rd1_entry.acquisition.seed_freq;
    arrival.seed_phase = rd1_entry.acquisition.seed_phase;
    arrival.sum_d = rd1_entry.acquisition.acq_sum_d;
    arrival.sum_a = rd1_entry.acquisition.acq_sum_a;
    arrival.prev = rd1_entry.acquisition.acq_prev;
    arrival.first = rd1_entry.acquisition.acq_first;
  end

  // held until the raw conversion comes back, stage 0 from cycle 8
  slot_t stage [0:5];

  for (genvar j = 0; j <= 5; j++) begin : g_stage
    logic  stage_clock;
    slot_t held;

    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(open[7 + 2 * j]),
      .scan_mode(scan_mode),
      .gclk(stage_clock)
    );

    if (j == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        held <= arrival;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock) begin
        held <= stage[j - 1];
      end
    end

    assign stage[j] = held;
  end

  // raw angle, padded to cycle 20
  logic [15:0] raw_angle;

  if (CONVERTER_PAD == 0) begin : g_unpadded
    assign raw_angle = angle;
  end else begin : g_padded
    logic [15:0] pad [CONVERTER_PAD];

    always_ff @(posedge clk) begin
      pad[0] <= angle;
      for (int d = 1; d < CONVERTER_PAD; d++) begin
        pad[d] <= pad[d - 1];
      end
    end

    assign raw_angle = pad[CONVERTER_PAD-1];
  end

  // everything that does not need the angle, cycle 19
  logic [1:0]  quadrant;
  logic [15:0] expected;
  logic        prepared_clock;
  prepared_t   prepared;

  assign quadrant = QUADRANTS[2 * stage[5].index +: 2];
  assign expected = {quadrant, 1'b1, 13'd0};

  ctr_clock_gate u_prepared_gate (
    .clk(clk),
    .enable(open[19]),
    .scan_mode(scan_mode),
    .gclk(prepared_clock)
  );

  always_ff @(posedge prepared_clock) begin
    prepared.first_symbol <= stage[5].index == '0;
    prepared.last_symbol <= stage[5].index == 6'(PREAMBLE_SYMBOLS - 1);
    prepared.expected <= expected;
    prepared.prev_target <= stage[5].prev + expected;
    prepared.first_target <= stage[5].first + expected;
    prepared.seed_base <= {stage[5].first, 8'd0} + (24'(stage[5].sum_a) <<< 3)
                          + 24'(stage[5].sum_d) * 24'd132;
    prepared.seq <= stage[5].seq;
    prepared.seq_next <= (stage[5].seq == stage[5].ack + 4'd1) ? stage[5].ack + 4'd2 : stage[5].ack + 4'd1;
    prepared.seed_freq <= stage[5].seed_freq;
    prepared.seed_phase <= stage[5].seed_phase;
    prepared.sum_d <= stage[5].sum_d;
    prepared.sum_a <= stage[5].sum_a;
    prepared.first <= stage[5].first;
  end

  // phi = angle - (2q + 1) / 8 turn, then sums and seed, cycle 20
  logic [15:0]        phi;
  logic signed [15:0] step;
  logic signed [15:0] offset;
  logic signed [20:0] sum_d_next;
  logic signed [20:0] sum_a_next;
  logic [23:0]        seed_phase_next;

  assign phi = raw_angle - prepared.expected;
  assign step = raw_angle - prepared.prev_target;
  assign offset = raw_angle - prepared.first_target;
  assign sum_d_next = prepared.sum_d + 21'(step);
  assign sum_a_next = prepared.sum_a + 21'(offset);
  assign seed_phase_next = prepared.seed_base + (24'(offset) <<< 3) + 24'(step) * 24'd132;

  // the acquisition group, written back in cycle 21 of an acquiring slot only
  logic output_clock;

  ctr_clock_gate u_output_gate (
    .clk(clk),
    .enable(open[20]),
    .scan_mode(scan_mode),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    acq_prev <= phi;
    seed_phase <= prepared.seed_phase;
    seed_freq <= prepared.seed_freq;
    seq <= prepared.seq;
    if (prepared.first_symbol) begin
      acq_first <= phi;
      acq_sum_a <= '0;
      acq_sum_d <= '0;
    end else begin
      acq_first <= prepared.first;
      acq_sum_a <= sum_a_next;
      acq_sum_d <= sum_d_next;
    end
    if (prepared.last_symbol) begin
      seed_phase <= seed_phase_next;
      seed_freq <= 24'(sum_d_next) <<< 3;
      seq <= prepared.seq_next;
    end
  end

  // acquisition write flag, cycle 21
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= 1'b0;
    end else begin
      acquired <= open[20];
    end
  end

endmodule
