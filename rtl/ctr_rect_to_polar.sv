module ctr_rect_to_polar
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               valid,
  input  logic signed [13:0] x,
  input  logic signed [13:0] y,
  output logic        [15:0] angle,
  output logic        [13:0] magnitude
);

  // tables, as computed by model/ctr_model/rect_to_polar.py
  function automatic logic [8:0] reciprocal(input logic [4:0] index);
    case (index)
      5'd0: reciprocal = 9'd504;
      5'd1: reciprocal = 9'd489;
      5'd2: reciprocal = 9'd475;
      5'd3: reciprocal = 9'd462;
      5'd4: reciprocal = 9'd449;
      5'd5: reciprocal = 9'd437;
      5'd6: reciprocal = 9'd426;
      5'd7: reciprocal = 9'd415;
      5'd8: reciprocal = 9'd405;
      5'd9: reciprocal = 9'd395;
      5'd10: reciprocal = 9'd386;
      5'd11: reciprocal = 9'd377;
      5'd12: reciprocal = 9'd368;
      5'd13: reciprocal = 9'd360;
      5'd14: reciprocal = 9'd352;
      5'd15: reciprocal = 9'd345;
      5'd16: reciprocal = 9'd338;
      5'd17: reciprocal = 9'd331;
      5'd18: reciprocal = 9'd324;
      5'd19: reciprocal = 9'd318;
      5'd20: reciprocal = 9'd312;
      5'd21: reciprocal = 9'd306;
      5'd22: reciprocal = 9'd301;
      5'd23: reciprocal = 9'd295;
      5'd24: reciprocal = 9'd290;
      5'd25: reciprocal = 9'd285;
      5'd26: reciprocal = 9'd280;
      5'd27: reciprocal = 9'd275;
      5'd28: reciprocal = 9'd271;
      5'd29: reciprocal = 9'd266;
      5'd30: reciprocal = 9'd262;
      5'd31: reciprocal = 9'd258;
    endcase
  endfunction

  function automatic logic [14:0] scaled_reciprocal(input logic [4:0] index);
    case (index)
      5'd0: scaled_reciprocal = 15'd20535;
      5'd1: scaled_reciprocal = 15'd19924;
      5'd2: scaled_reciprocal = 15'd19353;
      5'd3: scaled_reciprocal = 15'd18824;
      5'd4: scaled_reciprocal = 15'd18294;
      5'd5: scaled_reciprocal = 15'd17805;
      5'd6: scaled_reciprocal = 15'd17357;
      5'd7: scaled_reciprocal = 15'd16909;
      5'd8: scaled_reciprocal = 15'd16501;
      5'd9: scaled_reciprocal = 15'd16094;
      5'd10: scaled_reciprocal = 15'd15727;
      5'd11: scaled_reciprocal = 15'd15360;
      5'd12: scaled_reciprocal = 15'd14994;
      5'd13: scaled_reciprocal = 15'd14668;
      5'd14: scaled_reciprocal = 15'd14342;
      5'd15: scaled_reciprocal = 15'd14057;
      5'd16: scaled_reciprocal = 15'd13771;
      5'd17: scaled_reciprocal = 15'd13486;
      5'd18: scaled_reciprocal = 15'd13201;
      5'd19: scaled_reciprocal = 15'd12956;
      5'd20: scaled_reciprocal = 15'd12712;
      5'd21: scaled_reciprocal = 15'd12468;
      5'd22: scaled_reciprocal = 15'd12264;
      5'd23: scaled_reciprocal = 15'd12019;
      5'd24: scaled_reciprocal = 15'd11816;
      5'd25: scaled_reciprocal = 15'd11612;
      5'd26: scaled_reciprocal = 15'd11408;
      5'd27: scaled_reciprocal = 15'd11205;
      5'd28: scaled_reciprocal = 15'd11042;
      5'd29: scaled_reciprocal = 15'd10838;
      5'd30: scaled_reciprocal = 15'd10675;
      5'd31: scaled_reciprocal = 15'd10512;
    endcase
  endfunction

  // tangent is clamped to 128, so default stands for 128 in the next two tables
  function automatic logic [18:0] arctangent(input logic [7:0] index);
    case (index)
      8'd0: arctangent = 19'd0;
      8'd1: arctangent = 19'd2608;
      8'd2: arctangent = 19'd5215;
      8'd3: arctangent = 19'd7821;
      8'd4: arctangent = 19'd10427;
      8'd5: arctangent = 19'd13031;
      8'd6: arctangent = 19'd15634;
      8'd7: arctangent = 19'd18235;
      8'd8: arctangent = 19'd20834;
      8'd9: arctangent = 19'd23430;
      8'd10: arctangent = 19'd26023;
      8'd11: arctangent = 19'd28613;
      8'd12: arctangent = 19'd31200;
      8'd13: arctangent = 19'd33783;
      8'd14: arctangent = 19'd36362;
      8'd15: arctangent = 19'd38936;
      8'd16: arctangent = 19'd41506;
      8'd17: arctangent = 19'd44071;
      8'd18: arctangent = 19'd46631;
      8'd19: arctangent = 19'd49185;
      8'd20: arctangent = 19'd51734;
      8'd21: arctangent = 19'd54276;
      8'd22: arctangent = 19'd56812;
      8'd23: arctangent = 19'd59341;
      8'd24: arctangent = 19'd61864;
      8'd25: arctangent = 19'd64379;
      8'd26: arctangent = 19'd66887;
      8'd27: arctangent = 19'd69388;
      8'd28: arctangent = 19'd71880;
      8'd29: arctangent = 19'd74365;
      8'd30: arctangent = 19'd76841;
      8'd31: arctangent = 19'd79308;
      8'd32: arctangent = 19'd81767;
      8'd33: arctangent = 19'd84217;
      8'd34: arctangent = 19'd86657;
      8'd35: arctangent = 19'd89088;
      8'd36: arctangent = 19'd91509;
      8'd37: arctangent = 19'd93921;
      8'd38: arctangent = 19'd96322;
      8'd39: arctangent = 19'd98714;
      8'd40: arctangent = 19'd101095;
      8'd41: arctangent = 19'd103465;
      8'd42: arctangent = 19'd105824;
      8'd43: arctangent = 19'd108173;
      8'd44: arctangent = 19'd110511;
      8'd45: arctangent = 19'd112837;
      8'd46: arctangent = 19'd115152;
      8'd47: arctangent = 19'd117456;
      8'd48: arctangent = 19'd119748;
      8'd49: arctangent = 19'd122028;
      8'd50: arctangent = 19'd124296;
      8'd51: arctangent = 19'd126553;
      8'd52: arctangent = 19'd128797;
      8'd53: arctangent = 19'd131029;
      8'd54: arctangent = 19'd133249;
      8'd55: arctangent = 19'd135456;
      8'd56: arctangent = 19'd137651;
      8'd57: arctangent = 19'd139833;
      8'd58: arctangent = 19'd142003;
      8'd59: arctangent = 19'd144160;
      8'd60: arctangent = 19'd146305;
      8'd61: arctangent = 19'd148436;
      8'd62: arctangent = 19'd150554;
      8'd63: arctangent = 19'd152660;
      8'd64: arctangent = 19'd154753;
      8'd65: arctangent = 19'd156832;
      8'd66: arctangent = 19'd158899;
      8'd67: arctangent = 19'd160952;
      8'd68: arctangent = 19'd162992;
      8'd69: arctangent = 19'd165019;
      8'd70: arctangent = 19'd167033;
      8'd71: arctangent = 19'd169034;
      8'd72: arctangent = 19'd171021;
      8'd73: arctangent = 19'd172996;
      8'd74: arctangent = 19'd174957;
      8'd75: arctangent = 19'd176904;
      8'd76: arctangent = 19'd178839;
      8'd77: arctangent = 19'd180760;
      8'd78: arctangent = 19'd182668;
      8'd79: arctangent = 19'd184563;
      8'd80: arctangent = 19'd186445;
      8'd81: arctangent = 19'd188313;
      8'd82: arctangent = 19'd190169;
      8'd83: arctangent = 19'd192011;
      8'd84: arctangent = 19'd193840;
      8'd85: arctangent = 19'd195656;
      8'd86: arctangent = 19'd197459;
      8'd87: arctangent = 19'd199250;
      8'd88: arctangent = 19'd201027;
      8'd89: arctangent = 19'd202791;
      8'd90: arctangent = 19'd204542;
      8'd91: arctangent = 19'd206281;
      8'd92: arctangent = 19'd208007;
      8'd93: arctangent = 19'd209720;
      8'd94: arctangent = 19'd211420;
      8'd95: arctangent = 19'd213108;
      8'd96: arctangent = 19'd214783;
      8'd97: arctangent = 19'd216445;
      8'd98: arctangent = 19'd218095;
      8'd99: arctangent = 19'd219733;
      8'd100: arctangent = 19'd221359;
      8'd101: arctangent = 19'd222972;
      8'd102: arctangent = 19'd224573;
      8'd103: arctangent = 19'd226162;
      8'd104: arctangent = 19'd227738;
      8'd105: arctangent = 19'd229303;
      8'd106: arctangent = 19'd230856;
      8'd107: arctangent = 19'd232397;
      8'd108: arctangent = 19'd233926;
      8'd109: arctangent = 19'd235443;
      8'd110: arctangent = 19'd236949;
      8'd111: arctangent = 19'd238443;
      8'd112: arctangent = 19'd239925;
      8'd113: arctangent = 19'd241397;
      8'd114: arctangent = 19'd242856;
      8'd115: arctangent = 19'd244305;
      8'd116: arctangent = 19'd245742;
      8'd117: arctangent = 19'd247168;
      8'd118: arctangent = 19'd248583;
      8'd119: arctangent = 19'd249988;
      8'd120: arctangent = 19'd251381;
      8'd121: arctangent = 19'd252763;
      8'd122: arctangent = 19'd254135;
      8'd123: arctangent = 19'd255496;
      8'd124: arctangent = 19'd256846;
      8'd125: arctangent = 19'd258186;
      8'd126: arctangent = 19'd259516;
      8'd127: arctangent = 19'd260835;
      default: arctangent = 19'd262144;
    endcase
  endfunction

  function automatic logic [15:0] cosine(input logic [7:0] index);
    case (index)
      8'd0: cosine = 16'd32768;
      8'd1: cosine = 16'd32767;
      8'd2: cosine = 16'd32764;
      8'd3: cosine = 16'd32759;
      8'd4: cosine = 16'd32752;
      8'd5: cosine = 16'd32743;
      8'd6: cosine = 16'd32732;
      8'd7: cosine = 16'd32719;
      8'd8: cosine = 16'd32704;
      8'd9: cosine = 16'd32687;
      8'd10: cosine = 16'd32668;
      8'd11: cosine = 16'd32648;
      8'd12: cosine = 16'd32625;
      8'd13: cosine = 16'd32600;
      8'd14: cosine = 16'd32574;
      8'd15: cosine = 16'd32545;
      8'd16: cosine = 16'd32515;
      8'd17: cosine = 16'd32483;
      8'd18: cosine = 16'd32449;
      8'd19: cosine = 16'd32413;
      8'd20: cosine = 16'd32375;
      8'd21: cosine = 16'd32336;
      8'd22: cosine = 16'd32294;
      8'd23: cosine = 16'd32251;
      8'd24: cosine = 16'd32207;
      8'd25: cosine = 16'd32160;
      8'd26: cosine = 16'd32112;
      8'd27: cosine = 16'd32062;
      8'd28: cosine = 16'd32011;
      8'd29: cosine = 16'd31958;
      8'd30: cosine = 16'd31903;
      8'd31: cosine = 16'd31847;
      8'd32: cosine = 16'd31790;
      8'd33: cosine = 16'd31730;
      8'd34: cosine = 16'd31670;
      8'd35: cosine = 16'd31608;
      8'd36: cosine = 16'd31544;
      8'd37: cosine = 16'd31479;
      8'd38: cosine = 16'd31413;
      8'd39: cosine = 16'd31345;
      8'd40: cosine = 16'd31276;
      8'd41: cosine = 16'd31206;
      8'd42: cosine = 16'd31135;
      8'd43: cosine = 16'd31062;
      8'd44: cosine = 16'd30988;
      8'd45: cosine = 16'd30913;
      8'd46: cosine = 16'd30837;
      8'd47: cosine = 16'd30760;
      8'd48: cosine = 16'd30682;
      8'd49: cosine = 16'd30602;
      8'd50: cosine = 16'd30522;
      8'd51: cosine = 16'd30441;
      8'd52: cosine = 16'd30358;
      8'd53: cosine = 16'd30275;
      8'd54: cosine = 16'd30191;
      8'd55: cosine = 16'd30106;
      8'd56: cosine = 16'd30021;
      8'd57: cosine = 16'd29934;
      8'd58: cosine = 16'd29847;
      8'd59: cosine = 16'd29759;
      8'd60: cosine = 16'd29670;
      8'd61: cosine = 16'd29581;
      8'd62: cosine = 16'd29491;
      8'd63: cosine = 16'd29400;
      8'd64: cosine = 16'd29309;
      8'd65: cosine = 16'd29217;
      8'd66: cosine = 16'd29124;
      8'd67: cosine = 16'd29031;
      8'd68: cosine = 16'd28938;
      8'd69: cosine = 16'd28844;
      8'd70: cosine = 16'd28750;
      8'd71: cosine = 16'd28655;
      8'd72: cosine = 16'd28560;
      8'd73: cosine = 16'd28464;
      8'd74: cosine = 16'd28368;
      8'd75: cosine = 16'd28272;
      8'd76: cosine = 16'd28176;
      8'd77: cosine = 16'd28079;
      8'd78: cosine = 16'd27982;
      8'd79: cosine = 16'd27885;
      8'd80: cosine = 16'd27787;
      8'd81: cosine = 16'd27690;
      8'd82: cosine = 16'd27592;
      8'd83: cosine = 16'd27494;
      8'd84: cosine = 16'd27396;
      8'd85: cosine = 16'd27297;
      8'd86: cosine = 16'd27199;
      8'd87: cosine = 16'd27101;
      8'd88: cosine = 16'd27002;
      8'd89: cosine = 16'd26904;
      8'd90: cosine = 16'd26805;
      8'd91: cosine = 16'd26707;
      8'd92: cosine = 16'd26608;
      8'd93: cosine = 16'd26510;
      8'd94: cosine = 16'd26411;
      8'd95: cosine = 16'd26313;
      8'd96: cosine = 16'd26214;
      8'd97: cosine = 16'd26116;
      8'd98: cosine = 16'd26018;
      8'd99: cosine = 16'd25920;
      8'd100: cosine = 16'd25822;
      8'd101: cosine = 16'd25724;
      8'd102: cosine = 16'd25627;
      8'd103: cosine = 16'd25529;
      8'd104: cosine = 16'd25432;
      8'd105: cosine = 16'd25335;
      8'd106: cosine = 16'd25238;
      8'd107: cosine = 16'd25141;
      8'd108: cosine = 16'd25044;
      8'd109: cosine = 16'd24948;
      8'd110: cosine = 16'd24852;
      8'd111: cosine = 16'd24756;
      8'd112: cosine = 16'd24660;
      8'd113: cosine = 16'd24565;
      8'd114: cosine = 16'd24470;
      8'd115: cosine = 16'd24375;
      8'd116: cosine = 16'd24281;
      8'd117: cosine = 16'd24186;
      8'd118: cosine = 16'd24092;
      8'd119: cosine = 16'd23999;
      8'd120: cosine = 16'd23905;
      8'd121: cosine = 16'd23812;
      8'd122: cosine = 16'd23720;
      8'd123: cosine = 16'd23627;
      8'd124: cosine = 16'd23535;
      8'd125: cosine = 16'd23444;
      8'd126: cosine = 16'd23352;
      8'd127: cosine = 16'd23261;
      default: cosine = 16'd23170;
    endcase
  endfunction

  // Each stage loads only in the cycle that carries a conversion in use and holds in the
  // others. The valid bit travels beside the stages in flops clocked in every cycle.
  logic [8:1] busy;
  logic [9:1] load;
  logic [9:1] stage_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[7:1], valid};
    end
  end

  assign load = {busy, valid};

  for (genvar k = 1; k <= 9; k++) begin : g_gate
    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(load[k]),
      .scan_mode(scan_mode),
      .gclk(stage_clock[k])
    );
  end

  // stage 1: octant fold
  logic [13:0] x_abs;
  logic [13:0] y_abs;
  logic        swap;
  logic [13:0] fold_x;
  logic [13:0] fold_y;
  logic [2:0]  fold_octant;

  assign x_abs = x[13] ? 14'(-x) : 14'(x);
  assign y_abs = y[13] ? 14'(-y) : 14'(y);
  assign swap = y_abs > x_abs;

  // octant bits are swap, x negative, y negative
  always_ff @(posedge stage_clock[1]) begin
    fold_x <= swap ? y_abs : x_abs;
    fold_y <= swap ? x_abs : y_abs;
    fold_octant <= {swap, x[13], y[13]};
  end

  // stage 2: leading-one normalization
  logic [3:0]  shift;
  logic [13:0] shift8_x;
  logic [13:0] shift8_y;
  logic [13:0] shift4_x;
  logic [13:0] shift4_y;
  logic [13:0] shift2_x;
  logic [13:0] shift2_y;
  logic [13:0] norm_x;
  logic [13:0] norm_y;
  logic [3:0]  norm_shift;
  logic [2:0]  norm_octant;

  assign shift[3] = fold_x[13:6] == '0;
  assign shift8_x = shift[3] ? fold_x << 8 : fold_x;
  assign shift8_y = shift[3] ? fold_y << 8 : fold_y;
  assign shift[2] = shift8_x[13:10] == '0;
  assign shift4_x = shift[2] ? shift8_x << 4 : shift8_x;
  assign shift4_y = shift[2] ? shift8_y << 4 : shift8_y;
  assign shift[1] = shift4_x[13:12] == '0;
  assign shift2_x = shift[1] ? shift4_x << 2 : shift4_x;
  assign shift2_y = shift[1] ? shift4_y << 2 : shift4_y;
  assign shift[0] = !shift2_x[13];

  always_ff @(posedge stage_clock[2]) begin
    norm_x <= shift[0] ? shift2_x << 1 : shift2_x;
    norm_y <= shift[0] ? shift2_y << 1 : shift2_y;
    norm_shift <= shift;
    norm_octant <= fold_octant;
  end

  // stage 3: coarse reciprocal
  logic [13:0] coarse_x;
  logic [13:0] coarse_y;
  logic [8:0]  coarse_z;
  logic [3:0]  coarse_shift;
  logic [2:0]  coarse_octant;

  always_ff @(posedge stage_clock[3]) begin
    coarse_x <= norm_x;
    coarse_y <= norm_y;
    coarse_z <= reciprocal(norm_x[12:8]);
    coarse_shift <= norm_shift;
    coarse_octant <= norm_octant;
  end

  // stage 4: coarse tangent
  logic [22:0] tangent_product;
  logic [7:0]  tangent_rounded;
  logic [13:0] tangent_x;
  logic [13:0] tangent_y;
  logic [7:0]  tangent;
  logic [3:0]  tangent_shift;
  logic [2:0]  tangent_octant;

  assign tangent_product = coarse_y * coarse_z + 23'd16384;
  assign tangent_rounded = tangent_product[22:15];

  always_ff @(posedge stage_clock[4]) begin
    tangent_x <= coarse_x;
    tangent_y <= coarse_y;
    tangent <= tangent_rounded > 8'd128 ? 8'd128 : tangent_rounded;
    tangent_shift <= coarse_shift;
    tangent_octant <= coarse_octant;
  end

  // stage 5: X1 and Y1
  logic [21:0] x1_sum;
  logic [21:0] y1_difference;
  logic [21:0] rotated_x;
  logic signed [15:0] rotated_y;
  logic [7:0]  rotated_tangent;
  logic [3:0]  rotated_shift;
  logic [2:0]  rotated_octant;

  assign x1_sum = {1'b0, tangent_x, 7'd0} + tangent_y * tangent;
  assign y1_difference = {1'b0, tangent_y, 7'd0} - tangent_x * tangent;

  always_ff @(posedge stage_clock[5]) begin
    rotated_x <= x1_sum;
    rotated_y <= y1_difference[15:0];
    rotated_tangent <= tangent;
    rotated_shift <= tangent_shift;
    rotated_octant <= tangent_octant;
  end

  // stage 6: fine normalization, reciprocal and cosine
  logic        wide;
  logic [15:0] fine_x_next;
  logic [15:0] fine_x;
  logic signed [15:0] fine_y;
  logic [8:0]  fine_z;
  logic [14:0] fine_w;
  logic        fine_wide;
  logic [7:0]  fine_tangent;
  logic [15:0] fine_cosine;
  logic [3:0]  fine_shift;
  logic [2:0]  fine_octant;

  assign wide = rotated_x[21];
  assign fine_x_next = wide ? rotated_x[21:6] : rotated_x[20:5];

  always_ff @(posedge stage_clock[6]) begin
    fine_x <= fine_x_next;
    fine_y <= wide ? rotated_y >>> 1 : rotated_y;
    fine_z <= reciprocal(fine_x_next[14:10]);
    fine_w <= scaled_reciprocal(fine_x_next[14:10]);
    fine_wide <= wide;
    fine_tangent <= rotated_tangent;
    fine_cosine <= cosine(rotated_tangent);
    fine_shift <= rotated_shift;
    fine_octant <= rotated_octant;
  end

  // stage 7: fine multiplies
  logic [24:0] newton_product;
  logic signed [31:0] quotient_product;
  logic [31:0] magnitude_product;
  logic [15:0] newton;
  logic signed [14:0] quotient;
  logic [15:0] magnitude_scaled;
  logic        newton_wide;
  logic [7:0]  newton_tangent;
  logic [3:0]  newton_shift;
  logic [2:0]  newton_octant;

  // fine_w is Z1 scaled by 2**16/(2*pi), so the quotient comes out in angle LSBs
  assign newton_product = fine_x * fine_z;
  assign quotient_product = fine_y * $signed({1'b0, fine_w});
  assign magnitude_product = fine_x * fine_cosine;

  // the ones' complement gives 2 - X1*Z1 one LSB low
  always_ff @(posedge stage_clock[7]) begin
    newton <= ~newton_product[24:9];
    quotient <= quotient_product[28:14];
    magnitude_scaled <= magnitude_product[30:15];
    newton_wide <= fine_wide;
    newton_tangent <= fine_tangent;
    newton_shift <= fine_shift;
    newton_octant <= fine_octant;
  end

  // stage 8: final multiply, coarse angle and magnitude shift
  logic signed [31:0] fine_product;
  logic [15:0] magnitude_first;
  logic [15:0] magnitude_shifted;
  logic signed [12:0] final_fine_angle;
  logic [18:0] final_coarse_angle;
  logic [14:0] final_magnitude;
  logic [2:0]  final_octant;

  assign fine_product = quotient * $signed({1'b0, newton});
  assign magnitude_first = newton_wide ? magnitude_scaled : magnitude_scaled >> 1;
  assign magnitude_shifted = magnitude_first >> newton_shift;

  always_ff @(posedge stage_clock[8]) begin
    final_fine_angle <= fine_product[29:17];
    final_coarse_angle <= arctangent(newton_tangent);
    final_magnitude <= magnitude_shifted[14:0];
    final_octant <= newton_octant;
  end

  // stage 9: sum, round and unfold
  logic [19:0] angle_sum;
  logic [15:0] octant_angle;
  logic [15:0] folded_angle;
  logic [15:0] half_angle;
  logic [14:0] magnitude_rounded;

  assign angle_sum = {1'b0, final_coarse_angle} + 20'(final_fine_angle) + 20'd16;
  assign octant_angle = {2'b00, angle_sum[18:5]};
  assign folded_angle = final_octant[2] ? 16'd16384 - octant_angle : octant_angle;
  assign half_angle = final_octant[1] ? 16'd32768 - folded_angle : folded_angle;
  assign magnitude_rounded = final_magnitude + 15'd1;

  always_ff @(posedge stage_clock[9]) begin
    angle <= final_octant[0] ? -half_angle : half_angle;
    magnitude <= magnitude_rounded[14:1];
  end

endmodule
