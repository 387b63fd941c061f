module ctr_derotator
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               slot_valid,
  input  logic               acquire_slot,
  input  logic               acquire,
  input  logic [23:0]        phase,
  input  logic signed [13:0] interpolant_i,
  input  logic signed [13:0] interpolant_q,

  output logic               converter_valid,
  output logic signed [13:0] converter_x,
  output logic signed [13:0] converter_y
);

  // round(4095 * sin((k + 0.5) * pi / 512)): entries sit half a step off the axes, so
  // entry 255 - k holds the cosine of entry k
  localparam logic [11:0] QUARTER_SINE [256] = '{
    12'd13, 12'd38, 12'd63, 12'd88, 12'd113, 12'd138, 12'd163, 12'd188,
    12'd213, 12'd239, 12'd264, 12'd289, 12'd314, 12'd339, 12'd364, 12'd389,
    12'd414, 12'd439, 12'd464, 12'd489, 12'd514, 12'd539, 12'd564, 12'd588,
    12'd613, 12'd638, 12'd663, 12'd688, 12'd712, 12'd737, 12'd762, 12'd787,
    12'd811, 12'd836, 12'd860, 12'd885, 12'd909, 12'd934, 12'd958, 12'd983,
    12'd1007, 12'd1032, 12'd1056, 12'd1080, 12'd1104, 12'd1128, 12'd1153, 12'd1177,
    12'd1201, 12'd1225, 12'd1249, 12'd1273, 12'd1296, 12'd1320, 12'd1344, 12'd1368,
    12'd1391, 12'd1415, 12'd1439, 12'd1462, 12'd1485, 12'd1509, 12'd1532, 12'd1555,
    12'd1579, 12'd1602, 12'd1625, 12'd1648, 12'd1671, 12'd1694, 12'd1717, 12'd1739,
    12'd1762, 12'd1785, 12'd1807, 12'd1830, 12'd1852, 12'd1875, 12'd1897, 12'd1919,
    12'd1941, 12'd1964, 12'd1986, 12'd2007, 12'd2029, 12'd2051, 12'd2073, 12'd2094,
    12'd2116, 12'd2137, 12'd2159, 12'd2180, 12'd2201, 12'd2223, 12'd2244, 12'd2265,
    12'd2285, 12'd2306, 12'd2327, 12'd2348, 12'd2368, 12'd2389, 12'd2409, 12'd2429,
    12'd2449, 12'd2470, 12'd2490, 12'd2509, 12'd2529, 12'd2549, 12'd2569, 12'd2588,
    12'd2608, 12'd2627, 12'd2646, 12'd2665, 12'd2684, 12'd2703, 12'd2722, 12'd2741,
    12'd2759, 12'd2778, 12'd2796, 12'd2815, 12'd2833, 12'd2851, 12'd2869, 12'd2887,
    12'd2904, 12'd2922, 12'd2940, 12'd2957, 12'd2974, 12'd2992, 12'd3009, 12'd3026,
    12'd3043, 12'd3059, 12'd3076, 12'd3093, 12'd3109, 12'd3125, 12'd3141, 12'd3157,
    12'd3173, 12'd3189, 12'd3205, 12'd3221, 12'd3236, 12'd3251, 12'd3267, 12'd3282,
    12'd3297, 12'd3311, 12'd3326, 12'd3341, 12'd3355, 12'd3370, 12'd3384, 12'd3398,
    12'd3412, 12'd3426, 12'd3439, 12'd3453, 12'd3466, 12'd3480, 12'd3493, 12'd3506,
    12'd3519, 12'd3532, 12'd3544, 12'd3557, 12'd3569, 12'd3581, 12'd3594, 12'd3606,
    12'd3617, 12'd3629, 12'd3641, 12'd3652, 12'd3663, 12'd3675, 12'd3686, 12'd3696,
    12'd3707, 12'd3718, 12'd3728, 12'd3739, 12'd3749, 12'd3759, 12'd3769, 12'd3778,
    12'd3788, 12'd3798, 12'd3807, 12'd3816, 12'd3825, 12'd3834, 12'd3843, 12'd3851,
    12'd3860, 12'd3868, 12'd3876, 12'd3884, 12'd3892, 12'd3900, 12'd3908, 12'd3915,
    12'd3922, 12'd3929, 12'd3936, 12'd3943, 12'd3950, 12'd3957, 12'd3963, 12'd3969,
    12'd3975, 12'd3981, 12'd3987, 12'd3993, 12'd3998, 12'd4004, 12'd4009, 12'd4014,
    12'd4019, 12'd4023, 12'd4028, 12'd4033, 12'd4037, 12'd4041, 12'd4045, 12'd4049,
    12'd4053, 12'd4056, 12'd4059, 12'd4063, 12'd4066, 12'd4069, 12'd4071, 12'd4074,
    12'd4076, 12'd4079, 12'd4081, 12'd4083, 12'd4085, 12'd4087, 12'd4088, 12'd4089,
    12'd4091, 12'd4092, 12'd4093, 12'd4093, 12'd4094, 12'd4095, 12'd4095, 12'd4095
  };

  // slot position and acquiring slot, bit k set in cycle k
  logic [11:9] valid;
  logic [10:7] acquiring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      acquiring <= '0;
    end else begin
      valid <= {valid[10:9], slot_valid};
      acquiring <= {acquiring[9:7], acquire_slot && acquire};
    end
  end

  // sine and cosine from the quarter-wave table
  logic [7:0]         table_index;
  logic [1:0]         quadrant;
  logic [11:0]        rising;
  logic [11:0]        falling;
  logic signed [12:0] sine_value;
  logic signed [12:0] cosine_value;
  logic signed [12:0] sine;
  logic signed [12:0] cosine;

  assign table_index = phase[21:14];
  assign quadrant = phase[23:22];
  assign rising = QUARTER_SINE[table_index];
  assign falling = QUARTER_SINE[8'd255 - table_index];

  always_comb begin
    if (quadrant[0]) begin
      sine_value = $signed({1'b0, falling});
      cosine_value = $signed({1'b0, rising});
    end else begin
      sine_value = $signed({1'b0, rising});
      cosine_value = $signed({1'b0, falling});
    end
  end

  // The multiply's inputs load only with the on-time interpolant in cycle 8 and hold
  // otherwise, so the multiply switches once a slot.
  logic operand_clock;

  ctr_clock_gate u_operand_gate (
    .clk(clk),
    .enable(slot_valid),
    .scan_mode(scan_mode),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    sine <= quadrant[1] ? -sine_value : sine_value;
    cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_value : cosine_value;
  end

  // on-time interpolant from across the register file
  logic signed [13:0] arrived_i;
  logic signed [13:0] arrived_q;
  logic signed [13:0] raw_i;
  logic signed [13:0] raw_q;

  always_ff @(posedge operand_clock) begin
    arrived_i <= interpolant_i;
    arrived_q <= interpolant_q;
  end

  // complex multiply, rounded half up
  logic signed [26:0] product_ic;
  logic signed [26:0] product_qs;
  logic signed [26:0] product_qc;
  logic signed [26:0] product_is;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [13:0] derotated_i;
  logic signed [13:0] derotated_q;
  logic               product_clock;

  ctr_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid[9]),
    .scan_mode(scan_mode),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_ic <= arrived_i * cosine;
    product_qs <= arrived_q * sine;
    product_qc <= arrived_q * cosine;
    product_is <= arrived_i * sine;
  end

  assign sum_i = 28'(product_ic) + 28'(product_qs) + 28'sd2048;
  assign sum_q = 28'(product_qc) - 28'(product_is) + 28'sd2048;

  // The converter takes the raw interpolant in cycle 10 and the derotated one in cycle 11.
  // Only the acquisition uses the raw conversion, and only in an acquiring slot, so in every
  // other cycle the converter is given the derotated register, which then holds the last
  // slot's value, and its datapath does not switch.
  logic derotated_clock;
  logic raw_clock;

  ctr_clock_gate u_derotated_gate (
    .clk(clk),
    .enable(valid[10]),
    .scan_mode(scan_mode),
    .gclk(derotated_clock)
  );

  always_ff @(posedge derotated_clock) begin
    derotated_i <= 14'(sum_i >>> 12);
    derotated_q <= 14'(sum_q >>> 12);
  end

  ctr_clock_gate u_raw_gate (
    .clk(clk),
    .enable(acquiring[9]),
    .scan_mode(scan_mode),
    .gclk(raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_i <= arrived_i;
    raw_q <= arrived_q;
  end

  assign converter_valid = valid[11] || acquiring[10];
  assign converter_x = acquiring[10] ? raw_i : derotated_i;
  assign converter_y = acquiring[10] ? raw_q : derotated_q;

endmodule
