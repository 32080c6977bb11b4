// Running power average of the envelope with fifteen extra fraction bits.
module lane_power (
  input             clk,
  input             reset,
  input             valid,
  input      [15:0] envelope,
  input      [3:0]  shift,
  output reg [15:0] power_avg
);

  // S6 ACCUMULATOR
  reg [30:0] accumulator;

  wire [30:0] decay = accumulator >> shift;
  wire [30:0] increment = {15'd0, envelope} << (4'd15 - shift);

  always @(posedge clk) begin
    if (reset) begin
      accumulator <= 31'd0;
    end else if (valid) begin
      accumulator <= accumulator - decay + increment;
    end
  end

  // ROUNDED OUTPUT
  wire [16:0] rounded = accumulator[30:15] + accumulator[14];

  always @(posedge clk) begin
    if (reset) begin
      power_avg <= 16'd0;
    end else begin
      power_avg <= rounded[16] ? 16'hffff : rounded[15:0];
    end
  end

endmodule
