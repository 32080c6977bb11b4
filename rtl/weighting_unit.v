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
  input in_high,                      // threshold word taken from the upper half
  input [63:0] in_word,
  input [15:0] in_power,
  input [15:0] in_reference,

  // SHADOW WRITE
  output reg [7:0] coef_we,
  output reg [5:0] coef_addr,
  output reg [31:0] coef_data,
  output reg write_last
);

  // Rounding bit 2^14, the +1 of the negated top row at 2^15, and the sign
  // corrections of the sixteen rows, which come to 2^16 + 2^32 modulo 2^33.
  localparam [32:0] PRODUCT_CONSTANT = 33'h1_0001_C000;

  // STAGE 1 REGISTERS
  reg valid_1;
  reg last_1;
  reg [2:0] lane_1;
  reg [5:0] address_1;
  reg pass_1;
  reg high_1;
  reg [63:0] word_1;
  reg signed [16:0] difference_1;

  // STAGE 2 REGISTERS
  reg valid_2;
  reg last_2;
  reg [2:0] lane_2;
  reg [5:0] address_2;
  reg pass_2;
  reg [31:0] base_2;
  reg [32:0] sum_i_2;                 // carry-save pair of d x dI + 2^14
  reg [32:0] carry_i_2;
  reg [32:0] sum_q_2;
  reg [32:0] carry_q_2;

  // STAGE 3 REGISTERS
  reg valid_3;
  reg last_3;
  reg [2:0] lane_3;
  reg [5:0] address_3;
  reg pass_3;
  reg [31:0] base_3;
  reg signed [17:0] scaled_i_3;
  reg signed [17:0] scaled_q_3;

  wire [65:0] pair_i;                 // carry in the upper half, sum in the lower
  wire [65:0] pair_q;
  // verilator lint_off UNUSEDSIGNAL
  wire [32:0] product_i;              // bits below 2^15 only carry into the rest
  wire [32:0] product_q;
  // verilator lint_on UNUSEDSIGNAL
  wire signed [18:0] weighted_i;
  wire signed [18:0] weighted_q;
  wire [15:0] coefficient_i;
  wire [15:0] coefficient_q;

  // PARTIAL PRODUCTS
  // Row j is d x delta[j] at bit j, and the top row is negated because delta is
  // signed. Every row has its sign bit inverted and the constant row carries the
  // corrections, so no row is sign-extended.
  function [560:0] product_rows;
    input [16:0] difference;
    input [15:0] delta;
    reg [16:0] partial;
    integer row;
    begin
      product_rows = 561'd0;
      for (row = 0; row < 15; row = row + 1) begin
        partial = difference & {17{delta[row]}};
        product_rows[33 * row +: 33] = {16'd0, ~partial[16], partial[15:0]} << row;
      end
      partial = ~(difference & {17{delta[15]}});
      product_rows[33 * 15 +: 33] = {16'd0, ~partial[16], partial[15:0]} << 15;
      product_rows[33 * 16 +: 33] = PRODUCT_CONSTANT;
    end
  endfunction

  // FULL ADDER ROW
  function [65:0] full_adder_row;
    input [98:0] rows;
    reg [32:0] first;
    reg [32:0] second;
    reg [32:0] third;
    reg [31:0] majority;
    begin
      first = rows[32:0];
      second = rows[65:33];
      third = rows[98:66];
      majority = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
      full_adder_row = {majority, 1'b0, first ^ second ^ third};
    end
  endfunction

  // CARRY-SAVE TREE
  // Seventeen rows reduce to two in six levels (17, 12, 8, 6, 4, 3, 2).
  function [65:0] carry_save_pair;
    input [560:0] rows;
    reg [395:0] level_1;
    reg [263:0] level_2;
    reg [197:0] level_3;
    reg [131:0] level_4;
    reg [98:0] level_5;
    integer group;
    begin
      for (group = 0; group < 5; group = group + 1) begin
        level_1[66 * group +: 66] = full_adder_row(rows[99 * group +: 99]);
      end
      level_1[330 +: 66] = rows[495 +: 66];

      for (group = 0; group < 4; group = group + 1) begin
        level_2[66 * group +: 66] = full_adder_row(level_1[99 * group +: 99]);
      end

      for (group = 0; group < 2; group = group + 1) begin
        level_3[66 * group +: 66] = full_adder_row(level_2[99 * group +: 99]);
      end
      level_3[132 +: 66] = level_2[198 +: 66];

      for (group = 0; group < 2; group = group + 1) begin
        level_4[66 * group +: 66] = full_adder_row(level_3[99 * group +: 99]);
      end

      level_5[0 +: 66] = full_adder_row(level_4[0 +: 99]);
      level_5[66 +: 33] = level_4[99 +: 33];

      carry_save_pair = full_adder_row(level_5);
    end
  endfunction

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
    high_1 <= in_high;
    word_1 <= in_word;
    difference_1 <= $signed({1'b0, in_power}) - $signed({1'b0, in_reference});
  end

  // STAGE 2 CARRY-SAVE PRODUCTS
  assign pair_i = carry_save_pair(product_rows(difference_1, word_1[47:32]));
  assign pair_q = carry_save_pair(product_rows(difference_1, word_1[63:48]));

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
    base_2 <= high_1 ? word_1[63:32] : word_1[31:0];
    sum_i_2 <= pair_i[32:0];
    carry_i_2 <= pair_i[65:33];
    sum_q_2 <= pair_q[32:0];
    carry_q_2 <= pair_q[65:33];
  end

  // STAGE 3 ROUNDED PRODUCT
  assign product_i = sum_i_2 + carry_i_2;
  assign product_q = sum_q_2 + carry_q_2;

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
    scaled_i_3 <= product_i[32:15];
    scaled_q_3 <= product_q[32:15];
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
