// Two CORDIC vectoring iterations, the second chosen from two candidates.
module lane_cordic_step #(
  parameter SHIFT = 3,
  parameter Y_IN_WIDTH = 20,
  parameter Y_MID_WIDTH = 18,
  parameter Y_OUT_WIDTH = 18
) (
  input  [21:0]            x_in,
  input  [Y_IN_WIDTH-1:0]  y_in,
  input                    y_positive,        // complement of the sign of y_in
  output [21:0]            x_out,
  output [Y_OUT_WIDTH-1:0] y_out,
  output                   y_positive_out
);

  // Each width holds every y of the integer algorithm at its step, so y is
  // formed modulo 2^width from the low bits alone.
  localparam NEXT = SHIFT + 1;
  localparam TWICE = SHIFT + NEXT;
  localparam ROW_BITS = Y_IN_WIDTH - 1 - SHIFT;
  localparam HIGH_BITS = Y_IN_WIDTH - 1 - TWICE;

  // FIRST ITERATION
  // A negative y adds the complement of y >> SHIFT plus one to x, and a
  // non-negative y adds the complement of x >> SHIFT plus one to y. The y
  // side takes the sign from y and the x side from its own register. The
  // conditioned y >> SHIFT is never negative, so it keeps only its magnitude
  // bits.
  wire negative = y_in[Y_IN_WIDTH-1];
  wire x_negative = ~y_positive;
  wire signed [23:0] y_wide = {{(24-Y_IN_WIDTH){negative}}, y_in};

  wire [21:0] x_row = {{(22-ROW_BITS){1'b0}}, y_in[Y_IN_WIDTH-2:SHIFT] ^ {ROW_BITS{x_negative}}};
  wire [21:0] x_shifted = x_in >> SHIFT;
  wire [21:0] y_row = x_shifted ^ {22{~negative}};

  wire [Y_MID_WIDTH-1:0] y_mid = y_in[Y_MID_WIDTH-1:0] + y_row[Y_MID_WIDTH-1:0] + {{(Y_MID_WIDTH-1){1'b0}}, ~negative};
  wire second_negative = y_mid[Y_MID_WIDTH-1];

  // TRUNCATION CARRIES
  // (a + b + c) >> NEXT equals (a >> NEXT) + (b >> NEXT) plus the carry out
  // of the low NEXT bits, so the second iteration needs no full first sum.
  wire [NEXT:0] x_low = {1'b0, x_in[NEXT-1:0]} + {1'b0, x_row[NEXT-1:0]} + {{NEXT{1'b0}}, x_negative};
  wire [NEXT:0] y_low = {1'b0, y_wide[NEXT-1:0]} + {1'b0, y_row[NEXT-1:0]} + {{NEXT{1'b0}}, ~negative};
  wire x_carry = x_low[NEXT];
  wire y_carry = y_low[NEXT];

  // SECOND ITERATION TERMS
  // verilator lint_off UNUSEDSIGNAL
  wire [23:0] y_next_shifted = y_wide >>> NEXT;
  // verilator lint_on UNUSEDSIGNAL
  wire [21:0] x_next_shifted = x_in >> NEXT;
  wire [21:0] x_twice_shifted = x_in >> TWICE;

  wire [21:0] y_mid_high = y_next_shifted[21:0];
  wire [21:0] y_row_high = x_twice_shifted ^ {22{~negative}};
  wire [21:0] x_mid_high = x_next_shifted;
  wire [21:0] x_row_high;

  generate
    if (HIGH_BITS > 0) begin : X_ROW_HIGH
      assign x_row_high = {{(22-HIGH_BITS){1'b0}}, y_in[Y_IN_WIDTH-2:TWICE] ^ {HIGH_BITS{x_negative}}};
    end else begin : X_ROW_HIGH_ZERO
      assign x_row_high = 22'd0;
    end
  endgenerate

  // Two full-adder rows take the four words, and the three single bits fill
  // the free low carry positions and the carry in.
  function [23:0] four_row_sum;
    input [23:0] first;
    input [23:0] second;
    input [23:0] third;
    input [23:0] fourth;
    input        first_bit;
    input        second_bit;
    input        carry_in;
    reg   [23:0] partial_sum;
    reg   [23:0] partial_carry;
    reg   [23:0] final_sum;
    reg   [23:0] final_carry;
    begin
      partial_sum = first ^ second ^ third;
      partial_carry = {(first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]), first_bit};
      final_sum = partial_sum ^ partial_carry ^ fourth;
      final_carry = {(partial_sum[22:0] & partial_carry[22:0]) | (partial_sum[22:0] & fourth[22:0]) | (partial_carry[22:0] & fourth[22:0]), second_bit};
      four_row_sum = final_sum + final_carry + {23'd0, carry_in};
    end
  endfunction

  // X CANDIDATES
  // verilator lint_off UNUSEDSIGNAL
  wire [23:0] x_rise = four_row_sum({2'd0, x_in}, {2'd0, x_row}, {2'd0, y_mid_high}, {2'd0, y_row_high}, x_negative, y_carry, 1'b0);
  wire [23:0] x_fall = four_row_sum({2'd0, x_in}, {2'd0, x_row}, {2'd0, ~y_mid_high}, {2'd0, ~y_row_high}, x_negative, ~y_carry, 1'b1);

  // Y CANDIDATES
  wire [23:0] y_fall = four_row_sum(y_wide, {2'd0, y_row}, {2'd0, ~x_mid_high}, {2'd0, ~x_row_high}, ~negative, ~x_carry, 1'b1);
  wire [23:0] y_rise = four_row_sum(y_wide, {2'd0, y_row}, {2'd0, x_mid_high}, {2'd0, x_row_high}, ~negative, x_carry, 1'b0);
  // verilator lint_on UNUSEDSIGNAL

  // SELECT
  assign x_out = second_negative ? x_fall[21:0] : x_rise[21:0];
  assign y_out = second_negative ? y_rise[Y_OUT_WIDTH-1:0] : y_fall[Y_OUT_WIDTH-1:0];
  assign y_positive_out = second_negative ? ~y_rise[Y_OUT_WIDTH-1] : ~y_fall[Y_OUT_WIDTH-1];

endmodule
