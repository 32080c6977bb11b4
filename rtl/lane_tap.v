// One memory tap, from its segment to the half-products of its gain and sample.
module lane_tap (
  input          clk,
  input   [15:0] envelope,
  input   [95:0] thresholds,
  input  [447:0] coefficients,
  input   [31:0] sample,
  output [207:0] half_products
);

  genvar bound;
  integer segment;

  // S6 SEGMENT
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
  reg [15:0] envelope_s6;

  always @(posedge clk) begin
    segment_offset_i <= one_hot;
    segment_offset_q <= one_hot;
    segment_slope_i <= one_hot;
    segment_slope_q <= one_hot;
    envelope_s6 <= envelope;
  end

  // S7 SELECT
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

  reg signed [15:0] offset_i;
  reg signed [15:0] offset_q;
  reg signed [15:0] slope_i;
  reg signed [15:0] slope_q;
  reg [15:0] envelope_s7;

  always @(posedge clk) begin
    offset_i <= offset_i_selected;
    offset_q <= offset_q_selected;
    slope_i <= slope_i_selected;
    slope_q <= slope_q_selected;
    envelope_s7 <= envelope_s6;
  end

  // G8 SLOPE PRODUCTS
  wire signed [8:0] envelope_low = {1'b0, envelope_s7[7:0]};
  wire signed [8:0] envelope_high = {1'b0, envelope_s7[15:8]};

  reg signed [23:0] slope_i_low;
  reg signed [23:0] slope_i_high;
  reg signed [23:0] slope_q_low;
  reg signed [23:0] slope_q_high;
  reg signed [15:0] offset_i_g8;
  reg signed [15:0] offset_q_g8;

  always @(posedge clk) begin
    slope_i_low <= slope_i * envelope_low;
    slope_i_high <= slope_i * envelope_high;
    slope_q_low <= slope_q * envelope_low;
    slope_q_high <= slope_q * envelope_high;
    offset_i_g8 <= offset_i;
    offset_q_g8 <= offset_q;
  end

  // G9 GAIN
  // The offset and the rounding constant go in as two more rows of the sum.
  // verilator lint_off UNUSEDSIGNAL
  wire [32:0] gain_i_sum = {slope_i_high[23], slope_i_high, 8'd0} + {{9{slope_i_low[23]}}, slope_i_low} + {{2{offset_i_g8[15]}}, offset_i_g8, 15'd0} + 33'd16384;
  wire [32:0] gain_q_sum = {slope_q_high[23], slope_q_high, 8'd0} + {{9{slope_q_low[23]}}, slope_q_low} + {{2{offset_q_g8[15]}}, offset_q_g8, 15'd0} + 33'd16384;
  // verilator lint_on UNUSEDSIGNAL

  reg signed [17:0] gain_i;
  reg signed [17:0] gain_q;

  always @(posedge clk) begin
    gain_i <= gain_i_sum[32:15];
    gain_q <= gain_q_sum[32:15];
  end

  // M10 HALF-PRODUCTS
  wire signed [8:0] sample_i_low = {1'b0, sample[7:0]};
  wire signed [7:0] sample_i_high = sample[15:8];
  wire signed [8:0] sample_q_low = {1'b0, sample[23:16]};
  wire signed [7:0] sample_q_high = sample[31:24];

  reg signed [25:0] ii_low;
  reg signed [25:0] ii_high;
  reg signed [25:0] qq_low;
  reg signed [25:0] qq_high;
  reg signed [25:0] iq_low;
  reg signed [25:0] iq_high;
  reg signed [25:0] qi_low;
  reg signed [25:0] qi_high;

  always @(posedge clk) begin
    ii_low <= gain_i * sample_i_low;
    ii_high <= gain_i * sample_i_high;
    qq_low <= gain_q * sample_q_low;
    qq_high <= gain_q * sample_q_high;
    iq_low <= gain_i * sample_q_low;
    iq_high <= gain_i * sample_q_high;
    qi_low <= gain_q * sample_i_low;
    qi_high <= gain_q * sample_i_high;
  end

  assign half_products = {qi_high, qi_low, iq_high, iq_low, qq_high, qq_low, ii_high, ii_low};

endmodule
