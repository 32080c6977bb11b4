// Capture of 1,024 input and output samples of one antenna into the two capture memories.
module capture_unit (
  input clk,
  input reset_n,
  input locked,
  input cfg_edge,
  input cfg_in_reset,

  // COMMAND
  input command_capture,
  input buffer_running,
  input [2:0] capture_sel,

  // LANE TAPS
  input [127:0] lane_rx_i,
  input [127:0] lane_rx_q,
  input [127:0] lane_tx_i,
  input [127:0] lane_tx_q,

  // CAPTURE MEMORIES
  output reg in_enable,
  output reg in_write,
  output reg [7:0] in_address,
  output reg [127:0] in_data,
  input [127:0] in_read_data,
  output reg [127:0] in_word,
  output reg out_enable,
  output reg out_write,
  output reg [7:0] out_address,
  output reg [127:0] out_data,
  input [127:0] out_read_data,
  output reg [127:0] out_word,

  // AXI ACCESS PORT
  input access,
  input access_output,
  input [7:0] access_word,

  // STATUS AND EVENT
  output reg busy,
  output done_held
);

  // The transmit tap carries a sample 13 cycles after the receive tap, so the output side starts 13 cycles later.
  localparam [9:0] OUTPUT_START = 10'd12;

  reg [7:0] select;                   // one-hot antenna
  reg in_active;
  reg [9:0] in_count;
  reg out_active;
  reg [9:0] out_count;
  reg finishing;
  reg drop_done;
  reg in_loaded;
  reg out_loaded;

  reg [31:0] rx_sample;
  reg [31:0] tx_sample;

  wire start;

  integer lane;

  // START
  assign start = command_capture & cfg_edge & locked & buffer_running & ~busy;

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      select <= 8'd0;
      finishing <= 1'b0;
    end else begin
      finishing <= out_active && (out_count == 10'd1023);
      if (start) begin
        busy <= 1'b1;
        select <= 8'd1 << capture_sel;
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

  // A cfg reset during a capture drops its event.
  always @(posedge clk) begin
    if (!reset_n) begin
      drop_done <= 1'b0;
    end else if (start) begin
      drop_done <= cfg_in_reset;
    end else if (cfg_in_reset && busy) begin
      drop_done <= 1'b1;
    end
  end

  // SAMPLE MUX
  always @* begin
    rx_sample = 32'd0;
    tx_sample = 32'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      rx_sample = rx_sample | ({32{select[lane]}} & {lane_rx_q[lane * 16 +: 16], lane_rx_i[lane * 16 +: 16]});
      tx_sample = tx_sample | ({32{select[lane]}} & {lane_tx_q[lane * 16 +: 16], lane_tx_i[lane * 16 +: 16]});
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      in_active <= 1'b0;
      in_count <= 10'd0;
      out_active <= 1'b0;
      out_count <= 10'd0;
    end else begin
      if (start) begin
        in_active <= 1'b1;
        in_count <= 10'd0;
      end else if (in_active) begin
        in_count <= in_count + 10'd1;
        in_active <= (in_count != 10'd1023);
      end
      if (in_active && in_count == OUTPUT_START) begin
        out_active <= 1'b1;
        out_count <= 10'd0;
      end else if (out_active) begin
        out_count <= out_count + 10'd1;
        out_active <= (out_count != 10'd1023);
      end
    end
  end

  // WORD ASSEMBLY
  // The assembly registers drive the memories, which take a word on the edge after its fourth sample.
  // Each sample enters at the top and moves down one slot per sample, so the first of four ends in bits [31:0].
  always @(posedge clk) begin
    if (in_active) begin
      in_data <= {rx_sample, in_data[127:32]};
    end
    if (out_active) begin
      out_data <= {tx_sample, out_data[127:32]};
    end
  end

  // MEMORY INPUTS
  always @(posedge clk) begin
    if (!reset_n) begin
      in_enable <= 1'b0;
      in_write <= 1'b0;
      out_enable <= 1'b0;
      out_write <= 1'b0;
    end else begin
      in_enable <= (in_active && in_count[1:0] == 2'd3) || (access && !access_output);
      in_write <= in_active && in_count[1:0] == 2'd3;
      out_enable <= (out_active && out_count[1:0] == 2'd3) || (access && access_output);
      out_write <= out_active && out_count[1:0] == 2'd3;
    end
  end

  always @(posedge clk) begin
    if (in_active) begin
      in_address <= in_count[9:2];
    end else if (access) begin
      in_address <= access_word;
    end
    if (out_active) begin
      out_address <= out_count[9:2];
    end else if (access) begin
      out_address <= access_word;
    end
  end

  // READ REGISTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      in_loaded <= 1'b0;
      out_loaded <= 1'b0;
    end else begin
      in_loaded <= in_enable & ~in_write;
      out_loaded <= out_enable & ~out_write;
    end
  end

  always @(posedge clk) begin
    if (in_loaded) begin
      in_word <= in_read_data;
    end
    if (out_loaded) begin
      out_word <= out_read_data;
    end
  end

  // EVENT
  event_hold u_done (
    .clk(clk),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .set(finishing & ~drop_done),
    .held(done_held)
  );

endmodule
