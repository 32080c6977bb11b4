// One CORDIC vectoring iteration with a narrowed y.
module lane_cordic_step #(
  parameter SHIFT = 3,
  parameter Y_IN_WIDTH = 20,
  parameter Y_OUT_WIDTH = 18
) (
  input  [21:0]            x_in,
  input  [Y_IN_WIDTH-1:0]  y_in,
  output [21:0]            x_out,
  output [Y_OUT_WIDTH-1:0] y_out
);

  // The output width holds every y of the integer algorithm at this step, so
  // y is formed modulo 2^Y_OUT_WIDTH from the low bits alone.
  wire negative = y_in[Y_IN_WIDTH-1];
  wire [21:0] y_shifted = {{(22 - Y_IN_WIDTH + SHIFT){negative}}, y_in[Y_IN_WIDTH-1:SHIFT]};
  wire [Y_OUT_WIDTH-1:0] x_shifted = x_in[SHIFT+Y_OUT_WIDTH-1:SHIFT];

  assign x_out = negative ? x_in - y_shifted : x_in + y_shifted;
  assign y_out = negative ? y_in[Y_OUT_WIDTH-1:0] + x_shifted : y_in[Y_OUT_WIDTH-1:0] - x_shifted;

endmodule
