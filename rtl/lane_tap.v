// One memory tap, from its segment to its complex gain.
module lane_tap (
  input          clk,
  input   [15:0] envelope,
  input   [95:0] thresholds,
  input  [447:0] coefficients,
  output  [35:0] gain
);

  genvar bound;
  genvar bit_index;
  integer segment;

  // S7 SEGMENT
  wire [5:0] above;

  generate
    for (bound = 0; bound < 6; bound = bound + 1) begin : COMPARE
      assign above[bound] = envelope >= thresholds[16*bound+15:16*bound];
    end
  endgenerate

  wire [6:0] one_hot = {above[5],
                        above[4] & ~above[5],
                        above[3] & ~(|above[5:4]),
                        above[2] & ~(|above[5:3]),
                        above[1] & ~(|above[5:2]),
                        above[0] & ~(|above[5:1]),
                        ~(|above)};

  // replicated per coefficient part to cut fan-out
  (* keep *) reg [6:0] segment_offset_i;
  (* keep *) reg [6:0] segment_offset_q;
  (* keep *) reg [6:0] segment_slope_i;
  (* keep *) reg [6:0] segment_slope_q;
  reg [15:0] envelope_s7;

  always @(posedge clk) begin
    segment_offset_i <= one_hot;
    segment_offset_q <= one_hot;
    segment_slope_i <= one_hot;
    segment_slope_q <= one_hot;
    envelope_s7 <= envelope;
  end

  // S8 SELECT
  reg [15:0] offset_i_selected;
  reg [15:0] offset_q_selected;
  reg [15:0] slope_i_selected;
  reg [15:0] slope_q_selected;

  always @* begin
    offset_i_selected = 16'd0;
    offset_q_selected = 16'd0;
    slope_i_selected = 16'd0;
    slope_q_selected = 16'd0;
    for (segment = 0; segment < 7; segment = segment + 1) begin
      offset_i_selected = offset_i_selected | ({16{segment_offset_i[segment]}} & coefficients[64*segment+15 -: 16]);
      offset_q_selected = offset_q_selected | ({16{segment_offset_q[segment]}} & coefficients[64*segment+31 -: 16]);
      slope_i_selected = slope_i_selected | ({16{segment_slope_i[segment]}} & coefficients[64*segment+47 -: 16]);
      slope_q_selected = slope_q_selected | ({16{segment_slope_q[segment]}} & coefficients[64*segment+63 -: 16]);
    end
  end

  reg [15:0] offset_i;
  reg [15:0] offset_q;
  reg [15:0] slope_i;
  reg [15:0] slope_q;
  reg [15:0] envelope_s8;

  always @(posedge clk) begin
    offset_i <= offset_i_selected;
    offset_q <= offset_q_selected;
    slope_i <= slope_i_selected;
    slope_q <= slope_q_selected;
    envelope_s8 <= envelope_s7;
  end

  // G9 GAIN ROWS
  // The signed slope times the unsigned envelope is built in Baugh-Wooley
  // form: every partial product with the slope's sign bit is inverted, and
  // the offset enters with its sign bit inverted. The constant row carries
  // the corrections of both and the rounding 2^14.
  localparam [32:0] GAIN_CONSTANT = 33'h14000c000;

  wire [33*18-1:0] gain_rows_i;
  wire [33*18-1:0] gain_rows_q;

  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : GAIN_ROW
      wire [15:0] product_i = {~(envelope_s8[bit_index] & slope_i[15]), {15{envelope_s8[bit_index]}} & slope_i[14:0]};
      wire [15:0] product_q = {~(envelope_s8[bit_index] & slope_q[15]), {15{envelope_s8[bit_index]}} & slope_q[14:0]};

      assign gain_rows_i[33*bit_index+32 -: 33] = {17'd0, product_i} << bit_index;
      assign gain_rows_q[33*bit_index+32 -: 33] = {17'd0, product_q} << bit_index;
    end
  endgenerate

  assign gain_rows_i[33*18-1 -: 66] = {GAIN_CONSTANT, 2'd0, ~offset_i[15], offset_i[14:0], 15'd0};
  assign gain_rows_q[33*18-1 -: 66] = {GAIN_CONSTANT, 2'd0, ~offset_q[15], offset_q[14:0], 15'd0};

  wire [32:0] gain_tree_sum_i;
  wire [32:0] gain_tree_carry_i;
  wire [32:0] gain_tree_sum_q;
  wire [32:0] gain_tree_carry_q;

  lane_csa_tree #(.OPERANDS (18), .WIDTH (33)) gain_tree_i (
    .operands (gain_rows_i),
    .sum      (gain_tree_sum_i),
    .carry    (gain_tree_carry_i)
  );

  lane_csa_tree #(.OPERANDS (18), .WIDTH (33)) gain_tree_q (
    .operands (gain_rows_q),
    .sum      (gain_tree_sum_q),
    .carry    (gain_tree_carry_q)
  );

  reg [32:0] partial_sum_i;
  reg [32:0] partial_carry_i;
  reg [32:0] partial_sum_q;
  reg [32:0] partial_carry_q;

  always @(posedge clk) begin
    partial_sum_i <= gain_tree_sum_i;
    partial_carry_i <= gain_tree_carry_i;
    partial_sum_q <= gain_tree_sum_q;
    partial_carry_q <= gain_tree_carry_q;
  end

  // G10 GAIN
  // verilator lint_off UNUSEDSIGNAL
  wire [32:0] gain_i_sum = partial_sum_i + partial_carry_i;
  wire [32:0] gain_q_sum = partial_sum_q + partial_carry_q;
  // verilator lint_on UNUSEDSIGNAL

  reg [17:0] gain_i;
  reg [17:0] gain_q;

  always @(posedge clk) begin
    gain_i <= gain_i_sum[32:15];
    gain_q <= gain_q_sum[32:15];
  end

  assign gain = {gain_q, gain_i};

endmodule
