// Sixteen-entry elastic buffer from rx_clk to core_clk, with the R register.
module lane_buffer (
  input             core_clk,
  input             reset,
  input             restart,
  input             start,
  input             rx_clk,
  input             rx_reset_n,
  input             scan_mode,
  input      [15:0] rx_i,
  input      [15:0] rx_q,
  input             rx_valid,
  output reg [15:0] sample_i,
  output reg [15:0] sample_q,
  output reg        sample_valid,
  output reg [14:0] magnitude_i,       // sample with its sign folded out
  output reg [14:0] magnitude_q,
  output reg        armed,
  output reg        started,
  output reg        ready,
  output reg        underflow,
  output reg        overflow
);

  integer entry;

  // WRITE SIDE RESET
  wire write_reset_n;

  reset_sync write_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_reset_n)
  );

  // RECEIVE CAPTURE
  reg [15:0] capture_i;
  reg [15:0] capture_q;
  reg        capture_valid;

  always @(posedge rx_clk) begin
    capture_i <= rx_i;
    capture_q <= rx_q;
    capture_valid <= rx_valid;
  end

  // WRITE CONTROL
  // The previous valid resets high, so a valid that is already high when
  // the reset releases is not taken as the start.
  reg       valid_previous;
  reg       write_armed;
  reg       write_started;
  reg [4:0] write_pointer;
  reg [4:0] write_gray;

  wire rising = capture_valid & ~valid_previous;
  wire write = write_started | rising;
  wire [4:0] write_pointer_next = write_pointer + 5'd1;

  always @(posedge rx_clk) begin
    if (!write_reset_n) begin
      valid_previous <= 1'b1;
      write_armed <= 1'b0;
      write_started <= 1'b0;
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      valid_previous <= capture_valid;
      write_armed <= 1'b1;
      if (write) begin
        write_started <= 1'b1;
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // ENTRIES
  reg [32:0] entries [0:15];

  always @(posedge rx_clk) begin
    if (write) begin
      entries[write_pointer[3:0]] <= {capture_valid, capture_q, capture_i};
    end
  end

  // SYNCHRONIZERS
  wire [4:0] gray_synced;
  wire       started_synced;
  wire       armed_synced;

  sync_2ff #(
    .WIDTH (5)
  ) pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (gray_synced)
  );

  sync_2ff #(
    .WIDTH (2)
  ) status_sync (
    .clk (core_clk),
    .d   ({write_started, write_armed}),
    .q   ({started_synced, armed_synced})
  );

  reg [4:0] pointer_synced;

  always @* begin
    pointer_synced[4] = gray_synced[4];
    for (entry = 3; entry >= 0; entry = entry - 1) begin
      pointer_synced[entry] = pointer_synced[entry+1] ^ gray_synced[entry];
    end
  end

  // READ SIDE
  // After a restart the synchronized status still shows the old run for a
  // few cycles, so it is ignored until the write side has been seen in reset.
  reg       running;
  reg [4:0] read_pointer;
  reg       write_reset_seen;

  wire clear = reset | restart;
  wire reading = start | running;
  wire [32:0] head = entries[read_pointer[3:0]];
  wire [4:0] fill = pointer_synced - read_pointer;

  // The run starts near the centre of the sixteen entries, so the fill is
  // taken relative to it. Once reads pass writes it wraps to 31 and below,
  // which must read as empty, not as full.
  wire [4:0] fill_offset = fill - 5'd8;
  wire signed [4:0] fill_centred = fill_offset;
  wire in_band = (fill_centred >= -5'sd7) && (fill_centred <= 5'sd5);

  always @(posedge core_clk) begin
    if (clear) begin
      running <= 1'b0;
      read_pointer <= 5'd0;
      write_reset_seen <= 1'b0;
    end else begin
      if (reading) begin
        running <= 1'b1;
        read_pointer <= read_pointer + 5'd1;
      end
      if (!armed_synced) begin
        write_reset_seen <= 1'b1;
      end
    end
  end

  // R REGISTER
  // The envelope takes |I| as the folded sample plus its sign bit. Folding
  // here keeps an XOR level and the fan-out of the sample bits out of E1.
  wire take = reading & ~clear & head[32];

  always @(posedge core_clk) begin
    sample_i <= take ? head[15:0] : 16'd0;
    sample_q <= take ? head[31:16] : 16'd0;
    sample_valid <= take;
    magnitude_i <= take ? head[14:0] ^ {15{head[15]}} : 15'd0;
    magnitude_q <= take ? head[30:16] ^ {15{head[31]}} : 15'd0;
  end

  // STATUS
  always @(posedge core_clk) begin
    if (clear) begin
      armed <= 1'b0;
      started <= 1'b0;
      ready <= 1'b0;
    end else begin
      armed <= write_reset_seen & armed_synced;
      started <= write_reset_seen & started_synced;
      ready <= write_reset_seen & started_synced & (fill >= 5'd2);
    end
  end

  // A flag keeps the direction it was raised with until the fill is back in
  // the band, because a fill that goes on falling wraps past 23 and would
  // read as full.
  always @(posedge core_clk) begin
    if (clear || !running || in_band) begin
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else if (!underflow && !overflow) begin
      underflow <= (fill_centred < -5'sd7);
      overflow <= (fill_centred > 5'sd5);
    end
  end

endmodule
