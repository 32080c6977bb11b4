// Envelope of one sample by CORDIC vectoring with the gain removed.
module lane_envelope (
  input             clk,
  input      [15:0] sample_i,
  input      [15:0] sample_q,
  output reg [15:0] envelope
);

  // E1 MAGNITUDES AND ITERATIONS 0 TO 2
  // |I| is kept as the inverted sample plus its sign bit, and likewise |Q|.
  // After three iterations x and y are exact multiples of |I| and |Q|, so
  // each of the four outcomes is one sum, chosen by two comparisons.
  wire sign_i = sample_i[15];
  wire sign_q = sample_q[15];
  wire [15:0] folded_i = sample_i ^ {16{sign_i}};
  wire [15:0] folded_q = sample_q ^ {16{sign_q}};

  wire [18:0] u_compare = {3'd0, folded_i};
  wire [18:0] v_compare = {3'd0, folded_q};
  wire [18:0] u_sign_compare = {18'd0, sign_i};
  wire [18:0] v_sign_compare = {18'd0, sign_q};
  wire signed [18:0] v_less_u = v_compare + v_sign_compare - u_compare - u_sign_compare;
  wire signed [18:0] v_less_3u = v_compare + v_sign_compare - 19'd3 * u_compare - 19'd3 * u_sign_compare;
  wire signed [18:0] v3_less_u = 19'd3 * v_compare + 19'd3 * v_sign_compare - u_compare - u_sign_compare;

  wire [21:0] u_x = {6'd0, folded_i};
  wire [21:0] v_x = {6'd0, folded_q};
  wire [21:0] u_sign_x = {21'd0, sign_i};
  wire [21:0] v_sign_x = {21'd0, sign_q};
  wire [21:0] x_candidate_0 = 22'd2 * u_x + 22'd26 * v_x + 22'd2 * u_sign_x + 22'd26 * v_sign_x;
  wire [21:0] x_candidate_1 = 22'd14 * u_x + 22'd22 * v_x + 22'd14 * u_sign_x + 22'd22 * v_sign_x;
  wire [21:0] x_candidate_2 = 22'd22 * u_x + 22'd14 * v_x + 22'd22 * u_sign_x + 22'd14 * v_sign_x;
  wire [21:0] x_candidate_3 = 22'd26 * u_x + 22'd2 * v_x + 22'd26 * u_sign_x + 22'd2 * v_sign_x;

  wire [19:0] u_y = {4'd0, folded_i};
  wire [19:0] v_y = {4'd0, folded_q};
  wire [19:0] u_sign_y = {19'd0, sign_i};
  wire [19:0] v_sign_y = {19'd0, sign_q};
  wire [19:0] y_candidate_0 = 20'd2 * v_y + 20'd2 * v_sign_y - 20'd26 * u_y - 20'd26 * u_sign_y;
  wire [19:0] y_candidate_1 = 20'd14 * v_y + 20'd14 * v_sign_y - 20'd22 * u_y - 20'd22 * u_sign_y;
  wire [19:0] y_candidate_2 = 20'd22 * v_y + 20'd22 * v_sign_y - 20'd14 * u_y - 20'd14 * u_sign_y;
  wire [19:0] y_candidate_3 = 20'd26 * v_y + 20'd26 * v_sign_y - 20'd2 * u_y - 20'd2 * u_sign_y;

  wire first_up = v_less_u >= 19'sd0;
  wire second_up = first_up ? v_less_3u >= 19'sd0 : v3_less_u >= 19'sd0;
  wire [1:0] branch = {~first_up, ~second_up};

  reg [21:0] x3;
  reg [19:0] y3;

  always @(posedge clk) begin
    case (branch)
      2'd0: x3 <= x_candidate_0;
      2'd1: x3 <= x_candidate_1;
      2'd2: x3 <= x_candidate_2;
      default: x3 <= x_candidate_3;
    endcase
    case (branch)
      2'd0: y3 <= y_candidate_0;
      2'd1: y3 <= y_candidate_1;
      2'd2: y3 <= y_candidate_2;
      default: y3 <= y_candidate_3;
    endcase
  end

  // E2 ITERATIONS 3 AND 4
  // Each y width holds the largest |y| that the integer algorithm reaches at
  // that step for any |I| and |Q|, from 262144 after step 2 to 1192 after
  // step 10.
  wire [21:0] x4;
  wire [17:0] y4;
  wire [21:0] x5;
  wire [17:0] y5;

  lane_cordic_step #(.SHIFT (3), .Y_IN_WIDTH (20), .Y_OUT_WIDTH (18)) step3 (.x_in (x3), .y_in (y3), .x_out (x4), .y_out (y4));
  lane_cordic_step #(.SHIFT (4), .Y_IN_WIDTH (18), .Y_OUT_WIDTH (18)) step4 (.x_in (x4), .y_in (y4), .x_out (x5), .y_out (y5));

  reg [21:0] x5_stage;
  reg [17:0] y5_stage;

  always @(posedge clk) begin
    x5_stage <= x5;
    y5_stage <= y5;
  end

  // E3 ITERATIONS 5 TO 7
  wire [21:0] x6;
  wire [16:0] y6;
  wire [21:0] x7;
  wire [15:0] y7;
  wire [21:0] x8;
  wire [14:0] y8;

  lane_cordic_step #(.SHIFT (5), .Y_IN_WIDTH (18), .Y_OUT_WIDTH (17)) step5 (.x_in (x5_stage), .y_in (y5_stage), .x_out (x6), .y_out (y6));
  lane_cordic_step #(.SHIFT (6), .Y_IN_WIDTH (17), .Y_OUT_WIDTH (16)) step6 (.x_in (x6), .y_in (y6), .x_out (x7), .y_out (y7));
  lane_cordic_step #(.SHIFT (7), .Y_IN_WIDTH (16), .Y_OUT_WIDTH (15)) step7 (.x_in (x7), .y_in (y7), .x_out (x8), .y_out (y8));

  reg [21:0] x8_stage;
  reg [14:0] y8_stage;

  always @(posedge clk) begin
    x8_stage <= x8;
    y8_stage <= y8;
  end

  // E4 ITERATIONS 8 TO 10
  wire [21:0] x9;
  wire [13:0] y9;
  wire [21:0] x10;
  wire [12:0] y10;
  wire [21:0] x11;

  // only the sign is used
  // verilator lint_off UNUSEDSIGNAL
  wire [11:0] y11;
  // verilator lint_on UNUSEDSIGNAL

  lane_cordic_step #(.SHIFT (8), .Y_IN_WIDTH (15), .Y_OUT_WIDTH (14)) step8 (.x_in (x8_stage), .y_in (y8_stage), .x_out (x9), .y_out (y9));
  lane_cordic_step #(.SHIFT (9), .Y_IN_WIDTH (14), .Y_OUT_WIDTH (13)) step9 (.x_in (x9), .y_in (y9), .x_out (x10), .y_out (y10));
  lane_cordic_step #(.SHIFT (10), .Y_IN_WIDTH (13), .Y_OUT_WIDTH (12)) step10 (.x_in (x10), .y_in (y10), .x_out (x11), .y_out (y11));

  reg [21:0] x11_stage;
  reg        y11_negative;

  always @(posedge clk) begin
    x11_stage <= x11;
    y11_negative <= y11[11];
  end

  // E5 ITERATION 11 AND GAIN REMOVAL
  // |y11| stays below 2^11, so iteration 11 only adds the sign of y11 to x.
  // That increment enters the product with 39797 as one more row, and the
  // constant is written in canonical signed digits.
  wire [35:0] x11_wide = {14'd0, x11_stage};
  wire [35:0] increment_row = y11_negative ? 36'd39797 : 36'd0;

  // verilator lint_off UNUSEDSIGNAL
  wire [35:0] scaled = (x11_wide << 15) + (x11_wide << 13) - (x11_wide << 10) - (x11_wide << 7) - (x11_wide << 4) + (x11_wide << 2) + x11_wide + increment_row + 36'd524288;
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    envelope <= scaled[35:20];
  end

endmodule
