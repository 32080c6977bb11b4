// Envelope of one sample by CORDIC vectoring with the gain removed.
module lane_envelope (
  input             clk,
  input             sign_i,
  input             sign_q,
  input      [14:0] magnitude_i,
  input      [14:0] magnitude_q,
  output reg [15:0] envelope
);

  // E1 ITERATIONS 0 TO 2
  // |I| is the folded sample plus its sign bit, and likewise |Q|. After
  // three iterations x and y are exact multiples of |I| and |Q|, so each of
  // the four outcomes is one sum, chosen by two comparisons. A subtracted
  // multiple enters inverted, and the sign bits and the +1 of each inverted
  // row are folded into one constant row per sum.
  wire [21:0] u = {7'd0, magnitude_i};
  wire [21:0] v = {7'd0, magnitude_q};

  // compare rows
  wire [21:0] v_less_u_constant = sign_q ? (sign_i ? 22'd1 : 22'd2) : (sign_i ? 22'd0 : 22'd1);
  wire [21:0] v_less_3u_constant = sign_q ? (sign_i ? 22'd0 : 22'd3) : (sign_i ? 22'h3fffff : 22'd2);
  wire [21:0] v3_less_u_constant = sign_q ? (sign_i ? 22'd3 : 22'd4) : (sign_i ? 22'd0 : 22'd1);

  wire [21:0] v_less_u_sum;
  wire [21:0] v_less_u_carry;
  wire [21:0] v_less_3u_sum;
  wire [21:0] v_less_3u_carry;
  wire [21:0] v3_less_u_sum;
  wire [21:0] v3_less_u_carry;

  lane_csa_tree #(.OPERANDS (3), .WIDTH (22)) v_less_u_tree (
    .operands ({v_less_u_constant, ~u, v}),
    .sum      (v_less_u_sum),
    .carry    (v_less_u_carry)
  );

  lane_csa_tree #(.OPERANDS (4), .WIDTH (22)) v_less_3u_tree (
    .operands ({v_less_3u_constant, ~u, ~(u << 1), v}),
    .sum      (v_less_3u_sum),
    .carry    (v_less_3u_carry)
  );

  lane_csa_tree #(.OPERANDS (4), .WIDTH (22)) v3_less_u_tree (
    .operands ({v3_less_u_constant, ~u, v << 1, v}),
    .sum      (v3_less_u_sum),
    .carry    (v3_less_u_carry)
  );

  // only the signs are used
  // verilator lint_off UNUSEDSIGNAL
  wire [21:0] v_less_u = v_less_u_sum + v_less_u_carry;
  wire [21:0] v_less_3u = v_less_3u_sum + v_less_3u_carry;
  wire [21:0] v3_less_u = v3_less_u_sum + v3_less_u_carry;
  // verilator lint_on UNUSEDSIGNAL

  wire first_up = ~v_less_u[21];
  wire second_up = first_up ? ~v_less_3u[21] : ~v3_less_u[21];
  wire [1:0] branch = {~first_up, ~second_up};

  // x candidates: 2u + 26v, 14u + 22v, 22u + 14v, 26u + 2v
  wire [21:0] x0_constant = sign_q ? (sign_i ? 22'd28 : 22'd26) : (sign_i ? 22'd2 : 22'd0);
  wire [21:0] x1_constant = sign_q ? (sign_i ? 22'd37 : 22'd23) : (sign_i ? 22'd15 : 22'd1);
  wire [21:0] x2_constant = sign_q ? (sign_i ? 22'd37 : 22'd15) : (sign_i ? 22'd23 : 22'd1);
  wire [21:0] x3_constant = sign_q ? (sign_i ? 22'd28 : 22'd2) : (sign_i ? 22'd26 : 22'd0);

  // y candidates: 2v - 26u, 14v - 22u, 22v - 14u, 26v - 2u
  wire [21:0] y0_constant = sign_q ? (sign_i ? 22'h3fffeb : 22'd5) : (sign_i ? 22'h3fffe9 : 22'd3);
  wire [21:0] y1_constant = sign_q ? (sign_i ? 22'h3ffffc : 22'd18) : (sign_i ? 22'h3fffee : 22'd4);
  wire [21:0] y2_constant = sign_q ? (sign_i ? 22'd9 : 22'd23) : (sign_i ? 22'h3ffff3 : 22'd1);
  wire [21:0] y3_constant = sign_q ? (sign_i ? 22'd25 : 22'd27) : (sign_i ? 22'h3fffff : 22'd1);

  wire [21:0] x_candidate [0:3];
  wire [21:0] y_candidate [0:3];
  wire [22*6-1:0] x_rows [0:3];
  wire [22*6-1:0] y_rows [0:3];

  assign x_rows[0] = {x0_constant, 22'd0, u << 1, v << 4, v << 3, v << 1};
  assign x_rows[1] = {x1_constant, u << 4, ~(u << 1), v << 4, v << 2, v << 1};
  assign x_rows[2] = {x2_constant, v << 4, ~(v << 1), u << 4, u << 2, u << 1};
  assign x_rows[3] = {x3_constant, 22'd0, v << 1, u << 4, u << 3, u << 1};

  assign y_rows[0] = {y0_constant, 22'd0, v << 1, ~(u << 4), ~(u << 3), ~(u << 1)};
  assign y_rows[1] = {y1_constant, v << 4, ~(v << 1), ~(u << 4), ~(u << 2), ~(u << 1)};
  assign y_rows[2] = {y2_constant, v << 4, v << 2, v << 1, ~(u << 4), u << 1};
  assign y_rows[3] = {y3_constant, 22'd0, v << 4, v << 3, v << 1, ~(u << 1)};

  genvar outcome;

  generate
    for (outcome = 0; outcome < 4; outcome = outcome + 1) begin : CANDIDATE
      wire [21:0] x_sum;
      wire [21:0] x_carry;
      wire [21:0] y_sum;
      wire [21:0] y_carry;

      lane_csa_tree #(.OPERANDS (6), .WIDTH (22)) x_tree (
        .operands (x_rows[outcome]),
        .sum      (x_sum),
        .carry    (x_carry)
      );

      lane_csa_tree #(.OPERANDS (6), .WIDTH (22)) y_tree (
        .operands (y_rows[outcome]),
        .sum      (y_sum),
        .carry    (y_carry)
      );

      assign x_candidate[outcome] = x_sum + x_carry;
      assign y_candidate[outcome] = y_sum + y_carry;
    end
  endgenerate

  // The sign of y steers every row of the next step, so it is also held
  // inverted in a register of its own that serves the x side. Being the
  // complement, it is not merged with the sign bit of y by synthesis.
  reg [21:0] x3;
  reg [19:0] y3;
  reg        y3_positive;

  always @(posedge clk) begin
    x3 <= x_candidate[branch];
    y3 <= y_candidate[branch][19:0];
    y3_positive <= ~y_candidate[branch][19];
  end

  // E2 TO E5 ITERATIONS 3 TO 10
  // Each y width holds the largest |y| that the integer algorithm reaches at
  // that step for any |I| and |Q|, from 262144 after step 2 to 1192 after
  // step 10.
  wire [21:0] x5_next;
  wire [17:0] y5_next;
  wire        y5_positive_next;
  reg  [21:0] x5;
  reg  [17:0] y5;
  reg         y5_positive;

  lane_cordic_step #(.SHIFT (3), .Y_IN_WIDTH (20), .Y_MID_WIDTH (18), .Y_OUT_WIDTH (18)) steps_3_4 (
    .x_in           (x3),
    .y_in           (y3),
    .y_positive     (y3_positive),
    .x_out          (x5_next),
    .y_out          (y5_next),
    .y_positive_out (y5_positive_next)
  );

  always @(posedge clk) begin
    x5 <= x5_next;
    y5 <= y5_next;
    y5_positive <= y5_positive_next;
  end

  wire [21:0] x7_next;
  wire [15:0] y7_next;
  wire        y7_positive_next;
  reg  [21:0] x7;
  reg  [15:0] y7;
  reg         y7_positive;

  lane_cordic_step #(.SHIFT (5), .Y_IN_WIDTH (18), .Y_MID_WIDTH (17), .Y_OUT_WIDTH (16)) steps_5_6 (
    .x_in           (x5),
    .y_in           (y5),
    .y_positive     (y5_positive),
    .x_out          (x7_next),
    .y_out          (y7_next),
    .y_positive_out (y7_positive_next)
  );

  always @(posedge clk) begin
    x7 <= x7_next;
    y7 <= y7_next;
    y7_positive <= y7_positive_next;
  end

  wire [21:0] x9_next;
  wire [13:0] y9_next;
  wire        y9_positive_next;
  reg  [21:0] x9;
  reg  [13:0] y9;
  reg         y9_positive;

  lane_cordic_step #(.SHIFT (7), .Y_IN_WIDTH (16), .Y_MID_WIDTH (15), .Y_OUT_WIDTH (14)) steps_7_8 (
    .x_in           (x7),
    .y_in           (y7),
    .y_positive     (y7_positive),
    .x_out          (x9_next),
    .y_out          (y9_next),
    .y_positive_out (y9_positive_next)
  );

  always @(posedge clk) begin
    x9 <= x9_next;
    y9 <= y9_next;
    y9_positive <= y9_positive_next;
  end

  wire [21:0] x11_next;

  // only the sign is used
  // verilator lint_off UNUSEDSIGNAL
  wire [11:0] y11_next;
  // verilator lint_on UNUSEDSIGNAL

  reg  [21:0] x11;
  reg         y11_negative;

  // verilator lint_off PINCONNECTEMPTY
  lane_cordic_step #(.SHIFT (9), .Y_IN_WIDTH (14), .Y_MID_WIDTH (13), .Y_OUT_WIDTH (12)) steps_9_10 (
    .x_in           (x9),
    .y_in           (y9),
    .y_positive     (y9_positive),
    .x_out          (x11_next),
    .y_out          (y11_next),
    .y_positive_out ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always @(posedge clk) begin
    x11 <= x11_next;
    y11_negative <= y11_next[11];
  end

  // E6 ITERATION 11 AND GAIN REMOVAL
  // |y11| stays below 2^11, so iteration 11 only adds the sign of y11 to x.
  // That increment enters the product with 39797 as one more row. The
  // constant is written in canonical signed digits, and the +1 of each of
  // the three subtracted rows joins the rounding constant.
  wire [35:0] x11_wide = {14'd0, x11};
  wire [35:0] constant_row = y11_negative ? 36'd564088 : 36'd524291;
  wire [36*8-1:0] gain_rows = {constant_row, x11_wide, x11_wide << 2, ~(x11_wide << 4), ~(x11_wide << 7), ~(x11_wide << 10), x11_wide << 13, x11_wide << 15};

  wire [35:0] gain_sum;
  wire [35:0] gain_carry;

  lane_csa_tree #(.OPERANDS (8), .WIDTH (36)) gain_tree (
    .operands (gain_rows),
    .sum      (gain_sum),
    .carry    (gain_carry)
  );

  // verilator lint_off UNUSEDSIGNAL
  wire [35:0] scaled = gain_sum + gain_carry;
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    envelope <= scaled[35:20];
  end

endmodule
