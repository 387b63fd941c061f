module ctr_carrier_loop
  import ctr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    slot_start,
  input  logic [CARRIER_BITS-1:0] slot_carrier,

  output logic                    rd1_en,
  output logic                    rd1_update,
  output logic [CARRIER_BITS-1:0] rd1_carrier,
  input  entry_t                  rd1_entry,

  output logic                    slot_valid,
  output logic [23:0]             phase,

  input  logic [15:0]             angle,
  input  logic [13:0]             magnitude,

  output logic                    push,
  output logic [31:0]             push_data,

  output logic                    wr1_en,
  output logic [CARRIER_BITS-1:0] wr1_carrier,
  output carrier_group_t          wr1_data
);

  localparam int LAST_CYCLE = 22;
  localparam int CONVERTER_PAD = 10 - CONVERTER_LATENCY;

  typedef struct packed {
    logic [CARRIER_BITS-1:0] carrier;
    logic                    data;
    logic                    mod8;
    logic                    first;
    logic                    last;
    logic [3:0]              ack;
    logic [15:0]             clock;
    logic signed [23:0]      freq;
    logic [23:0]             phase;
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

  // carrier number up to the port 1 read in cycle 6
  logic [CARRIER_BITS-1:0] carrier_early [3];

  always_ff @(posedge clk) begin
    if (slot_start) begin
      carrier_early[0] <= slot_carrier;
    end
    if (valid[2]) begin
      carrier_early[1] <= carrier_early[0];
    end
    if (valid[4]) begin
      carrier_early[2] <= carrier_early[1];
    end
    if (valid[5]) begin
      rd1_carrier <= carrier_early[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_en <= 1'b0;
    end else begin
      rd1_en <= valid[5];
    end
  end

  assign rd1_update = rd1_en;

  // seed or stored state, cycle 8
  slot_t arrival;

  always_comb begin
    arrival.carrier = rd1_carrier;
    arrival.data = rd1_entry.control.state == STATE_DATA;
    arrival.mod8 = rd1_entry.control.mod8;
    arrival.first = rd1_entry.control.index == '0;
    arrival.last = rd1_entry.control.index == rd1_entry.control.count - 1'b1;
    arrival.ack = rd1_entry.acquisition.seq;
    arrival.clock = rd1_entry.carrier.clock;
    if (rd1_entry.acquisition.seq != rd1_entry.carrier.ack) begin
      arrival.freq = rd1_entry.acquisition.seed_freq;
      arrival.phase = rd1_entry.acquisition.seed_phase;
    end else begin
      arrival.freq = rd1_entry.carrier.freq;
      arrival.phase = rd1_entry.carrier.phase;
    end
  end

  // held while the symbol goes through the derotator and converter, stage 0 from cycle 8
  slot_t stage [0:6];

  for (genvar j = 0; j <= 6; j++) begin : g_stage
    logic  stage_clock;
    slot_t held;

    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(valid[7 + 2 * j]),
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

  assign slot_valid = valid[8];
  assign phase = stage[0].phase;

  // converter output, padded so the detector always sees it in cycle 21
  logic [15:0] polar_angle;
  logic [11:0] polar_magnitude;

  if (CONVERTER_PAD == 0) begin : g_unpadded
    assign polar_angle = angle;
    assign polar_magnitude = magnitude[12:1];
  end else begin : g_padded
    logic [27:0] pad [CONVERTER_PAD];

    for (genvar d = 0; d < CONVERTER_PAD; d++) begin : g_pad
      logic pad_clock;

      ctr_clock_gate u_gate (
        .clk(clk),
        .enable(valid[21 - CONVERTER_PAD + d]),
        .scan_mode(scan_mode),
        .gclk(pad_clock)
      );

      if (d == 0) begin : g_first
        always_ff @(posedge pad_clock) begin
          pad[d] <= {angle, magnitude[12:1]};
        end
      end else begin : g_next
        always_ff @(posedge pad_clock) begin
          pad[d] <= pad[d - 1];
        end
      end
    end

    assign polar_angle = pad[CONVERTER_PAD-1][27:12];
    assign polar_magnitude = pad[CONVERTER_PAD-1][11:0];
  end

  // phase detector and integrator, cycle 21
  logic [15:0]        angle_offset;
  logic signed [14:0] error;
  logic signed [22:0] error_scaled;
  logic [14:0]        error_magnitude;
  logic signed [16:0] clock_step;

  assign angle_offset = polar_angle + 16'h1000;

  always_comb begin
    if (stage[6].mod8) begin
      error = $signed({2'b00, angle_offset[12:0]}) - 15'sd4096;
    end else begin
      error = $signed({1'b0, polar_angle[13:0]}) - 15'sd8192;
    end
  end

  assign error_scaled = 23'(error) <<< 8;
  assign error_magnitude = error[14] ? 15'(-error) : 15'(error);
  assign clock_step = ($signed({2'b00, error_magnitude}) - $signed({1'b0, stage[6].clock})) >>> 4;

  logic [CARRIER_BITS-1:0] filter_carrier;
  logic                    filter_data;
  logic [3:0]              filter_ack;
  logic [15:0]             filter_clock;
  logic signed [23:0]      filter_freq;
  logic [23:0]             filter_phase;
  logic signed [23:0]      proportional;
  logic                    detector_clock;

  ctr_clock_gate u_detector_gate (
    .clk(clk),
    .enable(valid[21]),
    .scan_mode(scan_mode),
    .gclk(detector_clock)
  );

  always_ff @(posedge detector_clock) begin
    filter_carrier <= stage[6].carrier;
    filter_data <= stage[6].data;
    filter_ack <= stage[6].ack;
    filter_phase <= stage[6].phase;
    proportional <= 24'(error_scaled >>> CARRIER_KP_SHIFT);
    if (stage[6].data) begin
      filter_freq <= stage[6].freq + 24'(error_scaled >>> CARRIER_KI_SHIFT);
      filter_clock <= 16'(17'(stage[6].clock) + clock_step);
    end else begin
      filter_freq <= stage[6].freq;
      filter_clock <= stage[6].clock;
    end
  end

  // soft symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= valid[21] && stage[6].data;
    end
  end

  always_ff @(posedge detector_clock) begin
    push_data <= {stage[6].carrier, stage[6].first, stage[6].last, stage[6].mod8,
                  polar_angle[15:3], polar_magnitude};
  end

  // nco step and write-back, cycle 23
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr1_en <= 1'b0;
    end else begin
      wr1_en <= valid[LAST_CYCLE];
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
    wr1_carrier <= filter_carrier;
    wr1_data.ack <= filter_ack;
    wr1_data.clock <= filter_clock;
    wr1_data.freq <= filter_freq;
    if (filter_data) begin
      wr1_data.phase <= filter_phase + filter_freq + proportional;
    end else begin
      wr1_data.phase <= filter_phase;
    end
  end

endmodule
