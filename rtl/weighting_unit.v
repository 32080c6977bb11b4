// Power-weighted coefficient arithmetic, used for every lane in turn.
module weighting_unit (
  input clk,
  input reset_n,

  // WORD FROM THE SEQUENCER
  input in_valid,
  input in_last,
  input [2:0] in_lane,
  input [5:0] in_address,
  input in_pass,                      // threshold word, copied unweighted
  input [63:0] in_word,
  input [15:0] in_power,
  input [15:0] in_reference,

  // SHADOW WRITE
  output reg [7:0] coef_we,
  output reg [5:0] coef_addr,
  output reg [31:0] coef_data,
  output reg write_last
);

  // STAGE 1 REGISTERS
  reg valid_1;
  reg last_1;
  reg [2:0] lane_1;
  reg [5:0] address_1;
  reg pass_1;
  reg [63:0] word_1;
  reg signed [16:0] difference_1;

  // STAGE 2 REGISTERS
  reg valid_2;
  reg last_2;
  reg [2:0] lane_2;
  reg [5:0] address_2;
  reg pass_2;
  reg [31:0] base_2;
  reg signed [24:0] product_i_high_2;
  reg signed [24:0] product_i_low_2;
  reg signed [24:0] product_q_high_2;
  reg signed [24:0] product_q_low_2;

  // STAGE 3 REGISTERS
  reg valid_3;
  reg last_3;
  reg [2:0] lane_3;
  reg [5:0] address_3;
  reg pass_3;
  reg [31:0] base_3;
  reg signed [17:0] scaled_i_3;
  reg signed [17:0] scaled_q_3;

  wire signed [7:0] delta_i_high;
  wire signed [7:0] delta_q_high;
  wire signed [8:0] delta_i_low;
  wire signed [8:0] delta_q_low;
  wire signed [32:0] sum_i;
  wire signed [32:0] sum_q;
  wire signed [18:0] weighted_i;
  wire signed [18:0] weighted_q;
  wire [15:0] coefficient_i;
  wire [15:0] coefficient_q;

  // STAGE 1 DIFFERENCE
  always @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      last_1 <= in_valid & in_last;
    end
  end

  always @(posedge clk) begin
    lane_1 <= in_lane;
    address_1 <= in_address;
    pass_1 <= in_pass;
    word_1 <= in_word;
    difference_1 <= $signed({1'b0, in_power}) - $signed({1'b0, in_reference});
  end

  // STAGE 2 PRODUCTS
  // Each delta is split into a signed high byte and an unsigned low byte to keep one multiplier in a stage.
  assign delta_i_high = $signed(word_1[47:40]);
  assign delta_q_high = $signed(word_1[63:56]);
  assign delta_i_low = $signed({1'b0, word_1[39:32]});
  assign delta_q_low = $signed({1'b0, word_1[55:48]});

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  always @(posedge clk) begin
    lane_2 <= lane_1;
    address_2 <= address_1;
    pass_2 <= pass_1;
    base_2 <= word_1[31:0];
    product_i_high_2 <= difference_1 * delta_i_high;
    product_i_low_2 <= difference_1 * delta_i_low;
    product_q_high_2 <= difference_1 * delta_q_high;
    product_q_low_2 <= difference_1 * delta_q_low;
  end

  // STAGE 3 ROUNDED SUM
  assign sum_i = {product_i_high_2, 8'd0} + {{8{product_i_low_2[24]}}, product_i_low_2} + 33'sd16384;
  assign sum_q = {product_q_high_2, 8'd0} + {{8{product_q_low_2[24]}}, product_q_low_2} + 33'sd16384;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      last_3 <= last_2;
    end
  end

  always @(posedge clk) begin
    lane_3 <= lane_2;
    address_3 <= address_2;
    pass_3 <= pass_2;
    base_3 <= base_2;
    scaled_i_3 <= sum_i[32:15];
    scaled_q_3 <= sum_q[32:15];
  end

  // STAGE 4 BASE AND SATURATION
  assign weighted_i = {{3{base_3[15]}}, base_3[15:0]} + {scaled_i_3[17], scaled_i_3};
  assign weighted_q = {{3{base_3[31]}}, base_3[31:16]} + {scaled_q_3[17], scaled_q_3};
  assign coefficient_i = (weighted_i > 19'sd32767) ? 16'h7FFF : ((weighted_i < -19'sd32768) ? 16'h8000 : weighted_i[15:0]);
  assign coefficient_q = (weighted_q > 19'sd32767) ? 16'h7FFF : ((weighted_q < -19'sd32768) ? 16'h8000 : weighted_q[15:0]);

  always @(posedge clk) begin
    if (!reset_n) begin
      coef_we <= 8'd0;
      write_last <= 1'b0;
    end else begin
      coef_we <= valid_3 ? (8'd1 << lane_3) : 8'd0;
      write_last <= last_3;
    end
  end

  always @(posedge clk) begin
    coef_addr <= address_3;
    coef_data <= pass_3 ? base_3 : {coefficient_q, coefficient_i};
  end

endmodule
