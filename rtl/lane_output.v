// Sum of all tap products, rounded to Q1.15 and saturated.
module lane_output #(
  parameter NUM_TAPS = 1
) (
  input                      clk,
  input  [36*NUM_TAPS-1:0]   gains,
  input  [32*NUM_TAPS-1:0]   samples,     // one cycle ahead of the gains
  output reg [15:0]          result_i,
  output reg [15:0]          result_q
);

  localparam OPERANDS = 18 * NUM_TAPS + 1;

  // Each Booth row holds its sign bit inverted, and the constant row carries
  // the -2^18 of every row and the rounding 2^13.
  localparam [37:0] CONSTANT = 38'd8192 - NUM_TAPS * 38'd11453071360;

  genvar tap;
  genvar digit;

  // G10 BOOTH DIGITS
  // The samples are known a cycle before the gains, so their radix-4 digits
  // are registered here and M11 only selects multiples of the gain.
  reg [8*NUM_TAPS-1:0] negative_i;
  reg [8*NUM_TAPS-1:0] single_i;
  reg [8*NUM_TAPS-1:0] double_i;
  reg [8*NUM_TAPS-1:0] negative_q;
  reg [8*NUM_TAPS-1:0] single_q;
  reg [8*NUM_TAPS-1:0] double_q;

  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : ENCODE
      wire [16:0] bits_i = {samples[32*tap+15 -: 16], 1'b0};
      wire [16:0] bits_q = {samples[32*tap+31 -: 16], 1'b0};

      for (digit = 0; digit < 8; digit = digit + 1) begin : DIGIT
        wire [2:0] group_i = bits_i[2*digit+2 -: 3];
        wire [2:0] group_q = bits_q[2*digit+2 -: 3];

        always @(posedge clk) begin
          negative_i[8*tap+digit] <= group_i[2];
          single_i[8*tap+digit] <= group_i[1] ^ group_i[0];
          double_i[8*tap+digit] <= (group_i == 3'b100) | (group_i == 3'b011);
          negative_q[8*tap+digit] <= group_q[2];
          single_q[8*tap+digit] <= group_q[1] ^ group_q[0];
          double_q[8*tap+digit] <= (group_q == 3'b100) | (group_q == 3'b011);
        end
      end
    end
  endgenerate

  // M11 PARTIAL PRODUCTS
  // The subtracted product gQ * xQ uses the digits of -xQ, which differ only
  // in their sign.
  wire [38*OPERANDS-1:0] rows_i;
  wire [38*OPERANDS-1:0] rows_q;

  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : TAP_ROWS
      wire [17:0] gain_i = gains[36*tap+17 -: 18];
      wire [17:0] gain_q = gains[36*tap+35 -: 18];
      wire [18:0] gain_i_single = {gain_i[17], gain_i};
      wire [18:0] gain_i_double = {gain_i, 1'b0};
      wire [18:0] gain_q_single = {gain_q[17], gain_q};
      wire [18:0] gain_q_double = {gain_q, 1'b0};

      wire [37:0] negation_ii;
      wire [37:0] negation_qq;
      wire [37:0] negation_iq;
      wire [37:0] negation_qi;

      for (digit = 0; digit < 8; digit = digit + 1) begin : ROW
        localparam INDEX = 8 * tap + digit;

        wire flip_ii = negative_i[INDEX];
        wire flip_qq = ~negative_q[INDEX];
        wire flip_iq = negative_q[INDEX];
        wire flip_qi = negative_i[INDEX];

        wire [18:0] multiple_ii = ({19{single_i[INDEX]}} & gain_i_single) | ({19{double_i[INDEX]}} & gain_i_double);
        wire [18:0] multiple_qq = ({19{single_q[INDEX]}} & gain_q_single) | ({19{double_q[INDEX]}} & gain_q_double);
        wire [18:0] multiple_iq = ({19{single_q[INDEX]}} & gain_i_single) | ({19{double_q[INDEX]}} & gain_i_double);
        wire [18:0] multiple_qi = ({19{single_i[INDEX]}} & gain_q_single) | ({19{double_i[INDEX]}} & gain_q_double);

        wire [18:0] ii = multiple_ii ^ {19{flip_ii}};
        wire [18:0] qq = multiple_qq ^ {19{flip_qq}};
        wire [18:0] iq = multiple_iq ^ {19{flip_iq}};
        wire [18:0] qi = multiple_qi ^ {19{flip_qi}};

        assign rows_i[38*(18*tap+digit)+37 -: 38] = {19'd0, ~ii[18], ii[17:0]} << (2 * digit);
        assign rows_i[38*(18*tap+8+digit)+37 -: 38] = {19'd0, ~qq[18], qq[17:0]} << (2 * digit);
        assign rows_q[38*(18*tap+digit)+37 -: 38] = {19'd0, ~iq[18], iq[17:0]} << (2 * digit);
        assign rows_q[38*(18*tap+8+digit)+37 -: 38] = {19'd0, ~qi[18], qi[17:0]} << (2 * digit);

        // a negative digit adds its +1 at the row's lowest position
        assign negation_ii[2*digit+1 -: 2] = {1'b0, flip_ii};
        assign negation_qq[2*digit+1 -: 2] = {1'b0, flip_qq};
        assign negation_iq[2*digit+1 -: 2] = {1'b0, flip_iq};
        assign negation_qi[2*digit+1 -: 2] = {1'b0, flip_qi};
      end

      assign negation_ii[37:16] = 22'd0;
      assign negation_qq[37:16] = 22'd0;
      assign negation_iq[37:16] = 22'd0;
      assign negation_qi[37:16] = 22'd0;

      assign rows_i[38*(18*tap+17)+37 -: 76] = {negation_qq, negation_ii};
      assign rows_q[38*(18*tap+17)+37 -: 76] = {negation_qi, negation_iq};
    end
  endgenerate

  assign rows_i[38*OPERANDS-1 -: 38] = CONSTANT;
  assign rows_q[38*OPERANDS-1 -: 38] = CONSTANT;

  // M11 CARRY-SAVE TREES
  wire [37:0] tree_sum_i;
  wire [37:0] tree_carry_i;
  wire [37:0] tree_sum_q;
  wire [37:0] tree_carry_q;

  lane_csa_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (38)
  ) tree_i (
    .operands (rows_i),
    .sum      (tree_sum_i),
    .carry    (tree_carry_i)
  );

  lane_csa_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (38)
  ) tree_q (
    .operands (rows_q),
    .sum      (tree_sum_q),
    .carry    (tree_carry_q)
  );

  reg [37:0] sum_i;
  reg [37:0] carry_i;
  reg [37:0] sum_q;
  reg [37:0] carry_q;

  always @(posedge clk) begin
    sum_i <= tree_sum_i;
    carry_i <= tree_carry_i;
    sum_q <= tree_sum_q;
    carry_q <= tree_carry_q;
  end

  // A12 CARRY-PROPAGATE ADD
  // The rounding constant is already in the sum, so the low bits only carry.
  // verilator lint_off UNUSEDSIGNAL
  wire [37:0] total_i = sum_i + carry_i;
  wire [37:0] total_q = sum_q + carry_q;
  // verilator lint_on UNUSEDSIGNAL

  reg [23:0] shifted_i;
  reg [23:0] shifted_q;

  always @(posedge clk) begin
    shifted_i <= total_i[37:14];
    shifted_q <= total_q[37:14];
  end

  // O13 SATURATE
  wire fits_i = (&shifted_i[23:15]) | ~(|shifted_i[23:15]);
  wire fits_q = (&shifted_q[23:15]) | ~(|shifted_q[23:15]);

  always @(posedge clk) begin
    result_i <= fits_i ? shifted_i[15:0] : {shifted_i[23], {15{~shifted_i[23]}}};
    result_q <= fits_q ? shifted_q[15:0] : {shifted_q[23], {15{~shifted_q[23]}}};
  end

endmodule
