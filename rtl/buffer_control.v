// Common start and restart of the lanes' elastic buffers, with their status and sticky errors.
module buffer_control (
  input clk,
  input reset_n,
  input locked,
  input cfg_edge,

  // COMMANDS
  input command_restart,
  input error_clear,
  input [15:0] error_clear_mask,

  // LANE STATUS
  input [7:0] lane_armed,
  input [7:0] lane_started,
  input [7:0] lane_ready,
  input [7:0] lane_underflow,
  input [7:0] lane_overflow,

  // LANE CONTROL
  output reg buf_restart,
  output reg [7:0] buf_start,

  // STATUS AND EVENT
  output reg running,
  output reg armed,
  output reg [7:0] started_status,
  output reg [7:0] ready_status,
  output reg [15:0] buffer_error,
  output error_held
);

  // A restart passes the lane's input register and then clears its status register, so the status of the old run can show for two more edges.
  localparam [3:0] HOLDOFF_CYCLES = 4'd2;

  reg waiting;
  reg all_ready;
  reg [3:0] holdoff;
  reg [15:0] lane_error;

  wire restart;
  wire settled;
  wire clear;
  wire [15:0] new_error;

  assign restart = command_restart & cfg_edge & locked;
  assign settled = (holdoff == 4'd0);

  // RESTART
  always @(posedge clk) begin
    if (!reset_n) begin
      buf_restart <= 1'b0;
      holdoff <= HOLDOFF_CYCLES;
    end else begin
      buf_restart <= restart;
      if (restart) begin
        holdoff <= HOLDOFF_CYCLES;
      end else if (!settled) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // COMMON START
  // The start path is lane status, all_ready, buf_start and the lane's input register, which sets the buffer's start level.
  always @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b1;
      all_ready <= 1'b0;
      buf_start <= 8'd0;
      running <= 1'b0;
    end else begin
      all_ready <= (&lane_ready) & waiting & settled & ~restart;
      buf_start <= {8{all_ready & waiting & ~restart}};
      waiting <= restart | (waiting & ~all_ready);
      running <= ~restart & (running | (all_ready & waiting));
    end
  end

  // STATUS
  always @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      started_status <= 8'd0;
      ready_status <= 8'd0;
      lane_error <= 16'd0;
    end else begin
      armed <= (&lane_armed) & settled & ~restart;
      started_status <= lane_started;
      ready_status <= lane_ready;
      lane_error <= {lane_overflow, lane_underflow};
    end
  end

  // STICKY ERRORS
  // Errors are kept only while the phase is locked, so a cfg reset clears them and no bit is set without its event.
  assign clear = error_clear & cfg_edge & locked;
  assign new_error = lane_error & ~buffer_error;

  always @(posedge clk) begin
    if (!locked) begin
      buffer_error <= 16'd0;
    end else begin
      buffer_error <= (buffer_error & ~(clear ? error_clear_mask : 16'd0)) | lane_error;
    end
  end

  event_hold u_error (
    .clk(clk),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .set(|new_error),
    .held(error_held)
  );

endmodule
