// Carry-save reduction of several operands to a sum and a carry word.
module lane_csa_tree #(
  parameter OPERANDS = 3,
  parameter WIDTH = 8
) (
  input  [OPERANDS*WIDTH-1:0] operands,
  output [WIDTH-1:0]          sum,
  output [WIDTH-1:0]          carry
);

  localparam GROUPS = OPERANDS / 3;
  localparam REMAINDER = OPERANDS - 3 * GROUPS;
  localparam NEXT = 2 * GROUPS + REMAINDER;

  genvar group;

  generate
    if (OPERANDS == 1) begin : SINGLE
      assign sum = operands;
      assign carry = {WIDTH{1'b0}};
    end else if (OPERANDS == 2) begin : PAIR
      assign sum = operands[WIDTH-1:0];
      assign carry = operands[2*WIDTH-1:WIDTH];
    end else begin : LEVEL
      wire [NEXT*WIDTH-1:0] reduced;

      // FULL ADDER ROW
      for (group = 0; group < GROUPS; group = group + 1) begin : ADDER
        wire [WIDTH-1:0] first = operands[(3*group+1)*WIDTH-1:3*group*WIDTH];
        wire [WIDTH-1:0] second = operands[(3*group+2)*WIDTH-1:(3*group+1)*WIDTH];
        wire [WIDTH-1:0] third = operands[(3*group+3)*WIDTH-1:(3*group+2)*WIDTH];
        wire [WIDTH-2:0] majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign reduced[(2*group+1)*WIDTH-1:2*group*WIDTH] = first ^ second ^ third;
        assign reduced[(2*group+2)*WIDTH-1:(2*group+1)*WIDTH] = {majority, 1'b0};
      end

      // PASS THROUGH
      if (REMAINDER > 0) begin : REST
        assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = operands[OPERANDS*WIDTH-1:3*GROUPS*WIDTH];
      end

      lane_csa_tree #(
        .OPERANDS (NEXT),
        .WIDTH    (WIDTH)
      ) next_level (
        .operands (reduced),
        .sum      (sum),
        .carry    (carry)
      );
    end
  endgenerate

endmodule
