// Predistortion lane from the receive pins to the transmit pins.
module dpd_lane #(
  parameter NUM_TAPS = 1
) (
  input         core_clk,
  input         core_rst_n,
  input         coef_we,
  input  [5:0]  coef_addr,
  input  [31:0] coef_data,
  input         swap,
  input         buf_start,
  input         buf_restart,
  input  [3:0]  power_shift,
  output [15:0] power_avg,
  output [15:0] cap_rx_i,
  output [15:0] cap_rx_q,
  output reg [15:0] cap_tx_i,
  output reg [15:0] cap_tx_q,
  output        buf_armed,
  output        buf_started,
  output        buf_ready,
  output        buf_underflow,
  output        buf_overflow,
  input         scan_mode,
  input         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [1:0]  scan_out,
  input         rx_clk,
  input  [15:0] rx_i,
  input  [15:0] rx_q,
  input         rx_valid,
  output        tx_clk,
  output [15:0] tx_i,
  output [15:0] tx_q,
  output        tx_valid
);

  genvar tap;

  // INPUT REGISTERS
  reg        core_reset_n;
  reg        buffer_reset_n;            // clears the rx_clk side
  reg        coef_we_reg;
  reg [5:0]  coef_addr_reg;
  reg [31:0] coef_data_reg;
  reg        swap_reg;
  reg        swap_delayed;
  reg        swap_delayed_twice;
  reg        buf_start_reg;
  reg        buf_restart_reg;
  reg [15:0] power_shift_select;        // one-hot k

  wire reset = ~core_reset_n;

  always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    buffer_reset_n <= core_rst_n & ~buf_restart;
    coef_addr_reg <= coef_addr;
    coef_data_reg <= coef_data;
    power_shift_select <= 16'd1 << power_shift;
  end

  always @(posedge core_clk) begin
    if (reset) begin
      coef_we_reg <= 1'b0;
      swap_reg <= 1'b0;
      swap_delayed <= 1'b0;
      swap_delayed_twice <= 1'b0;
      buf_start_reg <= 1'b0;
      buf_restart_reg <= 1'b0;
    end else begin
      coef_we_reg <= coef_we;
      swap_reg <= swap;
      swap_delayed <= swap_reg;
      swap_delayed_twice <= swap_delayed;
      buf_start_reg <= buf_start;
      buf_restart_reg <= buf_restart;
    end
  end

  // CLOCKS
  wire rx_clock;

  clock_mux rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (core_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clock)
  );

  clock_gate tx_clock_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  // ELASTIC BUFFER AND R
  wire [15:0] sample_i;
  wire [15:0] sample_q;
  wire        sample_valid;
  wire [14:0] magnitude_i;
  wire [14:0] magnitude_q;

  lane_buffer buffer (
    .core_clk     (core_clk),
    .reset        (reset),
    .restart      (buf_restart_reg),
    .start        (buf_start_reg),
    .rx_clk       (rx_clock),
    .rx_reset_n   (buffer_reset_n),
    .scan_mode    (scan_mode),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .rx_valid     (rx_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .magnitude_i  (magnitude_i),
    .magnitude_q  (magnitude_q),
    .armed        (buf_armed),
    .started      (buf_started),
    .ready        (buf_ready),
    .underflow    (buf_underflow),
    .overflow     (buf_overflow)
  );

  // VALID AND SAMPLE DELAY
  // Stage 8 + t of the sample line holds x(n - t) when its Booth digits are
  // registered for tap t in G10.
  reg [13:1] valid_line;
  reg [32*(8+NUM_TAPS)-1:0] sample_line;

  always @(posedge core_clk) begin
    if (reset) begin
      valid_line <= 13'd0;
    end else begin
      valid_line <= {valid_line[12:1], sample_valid};
    end
  end

  always @(posedge core_clk) begin
    sample_line <= {sample_line[32*(7+NUM_TAPS)-1:0], sample_q, sample_i};
  end

  assign cap_rx_i = sample_line[15:0];
  assign cap_rx_q = sample_line[31:16];

  // E1 TO E6 ENVELOPE
  wire [15:0] envelope;

  lane_envelope envelope_unit (
    .clk         (core_clk),
    .sign_i      (sample_i[15]),
    .sign_q      (sample_q[15]),
    .magnitude_i (magnitude_i),
    .magnitude_q (magnitude_q),
    .envelope    (envelope)
  );

  wire [16*NUM_TAPS-1:0] envelope_taps;

  assign envelope_taps[15:0] = envelope;

  generate
    for (tap = 1; tap < NUM_TAPS; tap = tap + 1) begin : ENVELOPE_DELAY
      reg [15:0] delayed;

      always @(posedge core_clk) begin
        delayed <= envelope_taps[16*tap-1 -: 16];
      end

      assign envelope_taps[16*tap+15 -: 16] = delayed;
    end
  endgenerate

  // S7 POWER AVERAGE
  lane_power power (
    .clk          (core_clk),
    .reset        (reset),
    .valid        (valid_line[6]),
    .envelope     (envelope),
    .shift_select (power_shift_select),
    .power_avg    (power_avg)
  );

  // COEFFICIENT BANKS
  // S7 segments with the active thresholds and S8 selects from the active
  // coefficients, so the thresholds are copied two edges after the swap
  // input register and the coefficients three.
  wire [95:0]             thresholds;
  wire [448*NUM_TAPS-1:0] coefficients;

  lane_coef_bank #(
    .NUM_TAPS (NUM_TAPS)
  ) bank (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_enable      (coef_we_reg),
    .write_address     (coef_addr_reg),
    .write_data        (coef_data_reg),
    .swap_thresholds   (swap_delayed),
    .swap_coefficients (swap_delayed_twice),
    .thresholds        (thresholds),
    .coefficients      (coefficients)
  );

  // S7 TO G10 TAPS
  wire [36*NUM_TAPS-1:0] gains;

  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : TAP
      lane_tap unit (
        .clk          (core_clk),
        .envelope     (envelope_taps[16*tap+15 -: 16]),
        .thresholds   (thresholds),
        .coefficients (coefficients[448*tap+447 -: 448]),
        .gain         (gains[36*tap+35 -: 36])
      );
    end
  endgenerate

  // M11 TO O13 SUM
  wire [15:0] result_i;
  wire [15:0] result_q;

  lane_output #(
    .NUM_TAPS (NUM_TAPS)
  ) output_unit (
    .clk      (core_clk),
    .gains    (gains),
    .samples  (sample_line[32*(8+NUM_TAPS)-1 -: 32*NUM_TAPS]),
    .result_i (result_i),
    .result_q (result_q)
  );

  // P14 LAUNCH
  // The launch flops hold the inverted data, so QN can drive each pin.
  reg [15:0] tx_i_inverted;
  reg [15:0] tx_q_inverted;
  reg        tx_valid_inverted;

  always @(posedge core_clk) begin
    tx_i_inverted <= ~result_i;
    tx_q_inverted <= ~result_q;
    cap_tx_i <= result_i;
    cap_tx_q <= result_q;
  end

  always @(posedge core_clk) begin
    if (reset) begin
      tx_valid_inverted <= 1'b1;
    end else begin
      tx_valid_inverted <= ~valid_line[13];
    end
  end

  assign tx_i = ~tx_i_inverted;
  assign tx_q = ~tx_q_inverted;
  assign tx_valid = ~tx_valid_inverted;

endmodule
