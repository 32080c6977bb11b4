// Shadow and active coefficient banks in gated flops.
module lane_coef_bank #(
  parameter NUM_TAPS = 1
) (
  input                         clk,
  input                         reset,
  input                         scan_en,
  input                         write_enable,
  input  [5:0]                  write_address,
  input  [31:0]                 write_data,
  input                         swap_thresholds,
  input                         swap_coefficients,
  output [95:0]                 thresholds,
  output [448*NUM_TAPS-1:0]     coefficients
);

  localparam WORDS = 14 * NUM_TAPS;
  localparam THRESHOLD_BASE = 48;

  genvar word;

  // Every gate is enabled in reset so that the synchronous reset reaches the
  // active bank.
  wire load_thresholds = reset | swap_thresholds;
  wire load_coefficients = reset | swap_coefficients;

  // COEFFICIENT WORDS
  generate
    for (word = 0; word < WORDS; word = word + 1) begin : COEFFICIENT
      localparam [31:0] IDENTITY = (word < 14 && word % 2 == 0) ? 32'h0000_4000 : 32'h0000_0000;

      wire shadow_clock;
      wire active_clock;
      reg [31:0] shadow;
      reg [31:0] active;

      clock_gate shadow_gate (
        .clk         (clk),
        .enable      (reset | (write_enable & (write_address == word))),
        .test_enable (scan_en),
        .gated_clk   (shadow_clock)
      );

      always @(posedge shadow_clock) begin
        shadow <= write_data;
      end

      clock_gate active_gate (
        .clk         (clk),
        .enable      (load_coefficients),
        .test_enable (scan_en),
        .gated_clk   (active_clock)
      );

      always @(posedge active_clock) begin
        if (reset) begin
          active <= IDENTITY;
        end else begin
          active <= shadow;
        end
      end

      assign coefficients[32*word+31:32*word] = active;
    end
  endgenerate

  // THRESHOLD WORDS
  generate
    for (word = 0; word < 3; word = word + 1) begin : THRESHOLD
      wire shadow_clock;
      wire active_clock;
      reg [31:0] shadow;
      reg [31:0] active;

      clock_gate shadow_gate (
        .clk         (clk),
        .enable      (reset | (write_enable & (write_address == THRESHOLD_BASE + word))),
        .test_enable (scan_en),
        .gated_clk   (shadow_clock)
      );

      always @(posedge shadow_clock) begin
        shadow <= write_data;
      end

      clock_gate active_gate (
        .clk         (clk),
        .enable      (load_thresholds),
        .test_enable (scan_en),
        .gated_clk   (active_clock)
      );

      always @(posedge active_clock) begin
        if (reset) begin
          active <= 32'd0;
        end else begin
          active <= shadow;
        end
      end

      assign thresholds[32*word+31:32*word] = active;
    end
  endgenerate

endmodule
