module ctr_input
  import ctr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [11:0]             in_i,
  input  logic [11:0]             in_q,
  input  logic [3:0]              in_carrier,
  input  logic                    in_frame,
  input  logic                    almost_full,

  output logic                    slot_start,
  output logic [CARRIER_BITS-1:0] slot_carrier,
  output logic [11:0]             slot_round,
  output logic                    slot_frame_valid,
  output sample_t [HISTORY-1:0]   snapshot,

  input  logic                    capture,
  input  logic [5:0]              capture_index,
  output logic                    capture_write,
  output logic [1:0]              capture_memory,
  output logic [7:0]              capture_row,
  output logic [47:0]             capture_data,

  input  logic                    tag_mismatch_clear,
  output logic                    tag_mismatch,
  output logic                    frame_valid
);

  localparam int POSITION_BITS = $clog2(POSITIONS);

  // stream position
  logic                     accept;
  logic                     aligned;
  logic [POSITION_BITS-1:0] next_position;
  logic [POSITION_BITS-1:0] first_position;
  logic [POSITION_BITS-1:0] position;
  logic                     second_half;
  logic [POSITION_BITS-1:0] wrapped_position;
  logic [CARRIER_BITS-1:0]  position_carrier;

  assign accept = in_valid && in_ready;
  assign first_position = (in_carrier < CARRIER_BITS'(CARRIERS)) ? POSITION_BITS'(in_carrier) : '0;
  assign position = aligned ? next_position : first_position;
  assign second_half = position >= POSITION_BITS'(CARRIERS);
  assign wrapped_position = second_half ? position - POSITION_BITS'(CARRIERS) : position;
  assign position_carrier = CARRIER_BITS'(wrapped_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      next_position <= '0;
    end else if (accept) begin
      aligned <= 1'b1;
      next_position <= (position == POSITION_BITS'(POSITIONS - 1)) ? '0 : position + 1'b1;
    end
  end

  // accepted sample
  logic                    sample_valid;
  sample_t                 sample;
  logic [CARRIER_BITS-1:0] sample_carrier;
  logic                    sample_slot;
  logic [CARRIER_BITS-1:0] sample_slot_carrier;
  logic                    sample_round_start;
  logic                    sample_frame;
  logic                    sample_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    sample.i <= in_i;
    sample.q <= in_q;
    sample_carrier <= position_carrier;
    sample_slot <= position[0];
    sample_slot_carrier <= CARRIER_BITS'(position >> 1);
    sample_round_start <= position == '0;
    sample_frame <= in_frame;
    sample_mismatch <= in_carrier != position_carrier;
  end

  assign slot_start = sample_valid && sample_slot;
  assign slot_carrier = sample_slot_carrier;

  // rounds and frames
  logic [11:0] round;
  logic        frame_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
      frame_pending <= 1'b0;
      frame_valid <= 1'b0;
    end else if (sample_valid) begin
      if (sample_round_start) begin
        if (sample_frame || frame_pending) begin
          round <= '0;
          frame_pending <= 1'b0;
          frame_valid <= 1'b1;
        end else begin
          round <= round + 1'b1;
        end
      end else if (sample_frame) begin
        frame_pending <= 1'b1;
      end
    end
  end

  // a clear never hides a mismatch seen in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_mismatch <= 1'b0;
    end else if (sample_valid && sample_mismatch) begin
      tag_mismatch <= 1'b1;
    end else if (tag_mismatch_clear) begin
      tag_mismatch <= 1'b0;
    end
  end

  // per-carrier history, h[7] newest
  sample_t [HISTORY-1:0] history [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_history
    logic                  shift_clock;
    sample_t [HISTORY-1:0] samples;

    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(sample_valid && sample_carrier == CARRIER_BITS'(c)),
      .scan_mode(scan_mode),
      .gclk(shift_clock)
    );

    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        samples <= '0;
      end else begin
        samples <= {sample, samples[HISTORY-1:1]};
      end
    end

    assign history[c] = samples;
  end

  // slot token
  logic                    token_valid;
  logic [CARRIERS-1:0]     token_select;
  logic [CARRIER_BITS-1:0] token_carrier;
  logic                    snapshot_valid;
  logic [CARRIER_BITS-1:0] capture_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      token_valid <= slot_start;
      snapshot_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      for (int c = 0; c < CARRIERS; c++) begin
        token_select[c] <= sample_slot_carrier == CARRIER_BITS'(c);
      end
      token_carrier <= sample_slot_carrier;
      slot_round <= round;
      slot_frame_valid <= frame_valid;
    end
  end

  // snapshot, one cycle after the slot's own sample has shifted in
  sample_t [HISTORY-1:0] selected;

  always_comb begin
    selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (token_select[c]) begin
        selected = selected | history[c];
      end
    end
  end

  logic snapshot_clock;

  ctr_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(token_valid),
    .scan_mode(scan_mode),
    .gclk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= selected;
  end

  always_ff @(posedge clk) begin
    if (snapshot_valid) begin
      capture_carrier <= token_carrier;
    end
  end

  // preamble capture, registered at both ends of the run to the memory strip
  logic                    capture_pending;
  logic [1:0]              pending_memory;
  logic [7:0]              pending_row;
  logic [47:0]             pending_data;
  logic                    pending_clock;
  logic                    capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_write <= 1'b0;
    end else begin
      capture_pending <= capture;
      capture_write <= capture_pending;
    end
  end

  ctr_clock_gate u_pending_gate (
    .clk(clk),
    .enable(capture),
    .scan_mode(scan_mode),
    .gclk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_memory <= capture_carrier[3:2];
    pending_row <= {capture_carrier[1:0], capture_index};
    pending_data <= {snapshot[6], snapshot[7]};
  end

  ctr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_pending),
    .scan_mode(scan_mode),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_memory <= pending_memory;
    capture_row <= pending_row;
    capture_data <= pending_data;
  end

  // ready, with almost full brought over from the queue at the far end
  logic almost_full_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      almost_full_held <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      almost_full_held <= almost_full;
      in_ready <= !almost_full_held;
    end
  end

endmodule
