module ctr_farrow
  import ctr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  input  logic                  load,
  input  sample_t [HISTORY-1:0] snapshot,
  input  logic [2:0]            base,
  input  logic [15:0]           mu,

  output logic signed [13:0]    interpolant_i,
  output logic signed [13:0]    interpolant_q
);

  // five taps around the base point
  sample_t [4:0] window;
  logic [15:0]   window_mu;
  logic          mid_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_turn <= 1'b0;
    end else begin
      mid_turn <= load;
    end
  end

  logic window_clock;

  ctr_clock_gate u_window_gate (
    .clk(clk),
    .enable(load),
    .scan_mode(scan_mode),
    .gclk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    case (base)
      3'd2: window <= snapshot[4:0];
      3'd4: window <= snapshot[6:2];
      3'd5: window <= snapshot[7:3];
      default: window <= snapshot[5:1];
    endcase
    window_mu <= mu;
  end

  // mid-symbol taps first, on-time taps one sample later in the next cycle
  sample_t [3:0] taps;

  assign taps = mid_turn ? window[3:0] : window[4:1];

  // shared datapath, I and Q
  logic signed [15:0] v2_i;
  logic signed [15:0] v2_q;
  logic signed [15:0] v1_i;
  logic signed [15:0] v1_q;
  logic signed [11:0] s0_i;
  logic signed [11:0] s0_q;
  logic [15:0]        v_mu;

  always_ff @(posedge clk) begin
    v2_i <= 16'(taps[0].i) - 16'(taps[1].i) - 16'(taps[2].i) + 16'(taps[3].i);
    v2_q <= 16'(taps[0].q) - 16'(taps[1].q) - 16'(taps[2].q) + 16'(taps[3].q);
    v1_i <= 16'(taps[2].i) * 16'sd3 - 16'(taps[0].i) - 16'(taps[1].i) - 16'(taps[3].i);
    v1_q <= 16'(taps[2].q) * 16'sd3 - 16'(taps[0].q) - 16'(taps[1].q) - 16'(taps[3].q);
    s0_i <= taps[1].i;
    s0_q <= taps[1].q;
    v_mu <= window_mu;
  end

  // a = (v2 * mu) >>> 16 next to v1 * mu
  logic signed [16:0] mu_signed;
  logic signed [32:0] v2_product_i;
  logic signed [32:0] v2_product_q;
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [32:0] v1_product_i;
  logic signed [32:0] v1_product_q;
  logic signed [11:0] product_s0_i;
  logic signed [11:0] product_s0_q;
  logic [15:0]        product_mu;

  assign mu_signed = $signed({1'b0, v_mu});
  assign v2_product_i = v2_i * mu_signed;
  assign v2_product_q = v2_q * mu_signed;

  always_ff @(posedge clk) begin
    a_i <= 17'(v2_product_i >>> 16);
    a_q <= 17'(v2_product_q >>> 16);
    v1_product_i <= v1_i * mu_signed;
    v1_product_q <= v1_q * mu_signed;
    product_s0_i <= s0_i;
    product_s0_q <= s0_q;
    product_mu <= v_mu;
  end

  // y = s0 + ((a + v1) * mu) >>> 17, with s0 folded in above bit 17 so one sum is floored
  logic signed [16:0] product_mu_signed;
  logic signed [33:0] a_product_i;
  logic signed [33:0] a_product_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign product_mu_signed = $signed({1'b0, product_mu});
  assign a_product_i = a_i * product_mu_signed;
  assign a_product_q = a_q * product_mu_signed;
  assign sum_i = 35'(a_product_i) + 35'(v1_product_i) + {18'(product_s0_i), 17'd0};
  assign sum_q = 35'(a_product_q) + 35'(v1_product_q) + {18'(product_s0_q), 17'd0};

  always_ff @(posedge clk) begin
    interpolant_i <= 14'(sum_i >>> 17);
    interpolant_q <= 14'(sum_q >>> 17);
  end

endmodule
