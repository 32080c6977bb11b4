// Sum of all tap products, rounded to Q1.15 and saturated.
module lane_output #(
  parameter NUM_TAPS = 1
) (
  input                      clk,
  input  [208*NUM_TAPS-1:0]  half_products,
  output reg [15:0]          result_i,
  output reg [15:0]          result_q
);

  localparam OPERANDS = 4 * NUM_TAPS + 1;

  // Each subtracted row is inverted, and its +1 joins the rounding row.
  localparam [37:0] ROUND_I = 38'd8192 + 2 * NUM_TAPS;
  localparam [37:0] ROUND_Q = 38'd8192;

  genvar tap;

  // M11 OPERAND ROWS
  wire [38*OPERANDS-1:0] rows_i;
  wire [38*OPERANDS-1:0] rows_q;

  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : ROWS
      wire [207:0] products = half_products[208*tap+207:208*tap];
      wire [25:0] ii_low = products[25:0];
      wire [25:0] ii_high = products[51:26];
      wire [25:0] qq_low = products[77:52];
      wire [25:0] qq_high = products[103:78];
      wire [25:0] iq_low = products[129:104];
      wire [25:0] iq_high = products[155:130];
      wire [25:0] qi_low = products[181:156];
      wire [25:0] qi_high = products[207:182];

      assign rows_i[152*tap+37:152*tap] = {{12{ii_low[25]}}, ii_low};
      assign rows_i[152*tap+75:152*tap+38] = {{4{ii_high[25]}}, ii_high, 8'd0};
      assign rows_i[152*tap+113:152*tap+76] = ~{{12{qq_low[25]}}, qq_low};
      assign rows_i[152*tap+151:152*tap+114] = ~{{4{qq_high[25]}}, qq_high, 8'd0};

      assign rows_q[152*tap+37:152*tap] = {{12{iq_low[25]}}, iq_low};
      assign rows_q[152*tap+75:152*tap+38] = {{4{iq_high[25]}}, iq_high, 8'd0};
      assign rows_q[152*tap+113:152*tap+76] = {{12{qi_low[25]}}, qi_low};
      assign rows_q[152*tap+151:152*tap+114] = {{4{qi_high[25]}}, qi_high, 8'd0};
    end
  endgenerate

  assign rows_i[38*OPERANDS-1:152*NUM_TAPS] = ROUND_I;
  assign rows_q[38*OPERANDS-1:152*NUM_TAPS] = ROUND_Q;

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
