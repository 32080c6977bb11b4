// Running power average of the envelope with fifteen extra fraction bits.
module lane_power (
  input             clk,
  input             reset,
  input             valid,
  input      [15:0] envelope,
  input      [15:0] shift_select,    // one-hot k
  output reg [15:0] power_avg
);

  integer shift;

  // S7 ACCUMULATOR
  // The update is A + ~(A >> k) + (m << (15 - k)) + 1, one full-adder row
  // with the +1 in the free low carry position, then one carry-propagate add.
  // k arrives one-hot, so both shifts are a single AND-OR level.
  reg  [30:0] accumulator;
  reg  [30:0] decay;
  reg  [30:0] increment;

  always @* begin
    decay = 31'd0;
    increment = 31'd0;
    for (shift = 0; shift < 16; shift = shift + 1) begin
      decay = decay | ({31{shift_select[shift]}} & (accumulator >> shift));
      increment = increment | ({31{shift_select[shift]}} & ({15'd0, envelope} << (15 - shift)));
    end
  end

  wire [30:0] row_sum = accumulator ^ ~decay ^ increment;
  wire [30:0] row_carry = {(accumulator[29:0] & ~decay[29:0]) | (accumulator[29:0] & increment[29:0]) | (~decay[29:0] & increment[29:0]), 1'b1};

  always @(posedge clk) begin
    if (reset) begin
      accumulator <= 31'd0;
    end else if (valid) begin
      accumulator <= row_sum + row_carry;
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
