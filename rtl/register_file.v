// Control and status registers on the cfg clock.
module register_file #(
  parameter NUM_TAPS = 1
) (
  input clk,
  input reset_n,

  // SLAVE ACCESS
  input register_write,
  input [5:0] register_offset,
  input [31:0] register_write_data,
  output reg [31:0] register_read_data,
  output reg register_present,
  output reg register_writable,
  output register_is_command,

  // CORE STATUS
  input [23:0] status,
  input [15:0] buffer_error,
  input [127:0] power_live,
  input [127:0] power_latched,

  // CORE EVENTS
  input update_done_held,
  input capture_done_held,
  input buffer_error_held,
  input latch_held,
  input [1:0] ignored_held,

  // CONTROL
  output reg ctrl_arm,
  output reg ctrl_swap_on_strobe,
  output reg [2:0] ctrl_cfg_sel,
  output reg [3:0] ctrl_power_shift,
  output reg [2:0] capture_sel,
  output [95:0] power_reference,

  // COMMANDS
  output reg command_update,
  output reg command_restart,
  output reg command_capture,
  output reg error_clear,
  output reg [15:0] error_clear_mask,

  output reg irq
);

  // OFFSETS
  localparam OFFSET_ID = 6'h00;
  localparam OFFSET_BUILD = 6'h01;
  localparam OFFSET_CTRL = 6'h02;
  localparam OFFSET_CMD = 6'h03;
  localparam OFFSET_STATUS = 6'h04;
  localparam OFFSET_BUF_ERROR = 6'h05;
  localparam OFFSET_IRQ_STATUS = 6'h06;
  localparam OFFSET_IRQ_ENABLE = 6'h07;
  localparam OFFSET_TRIG_IGNORED = 6'h08;
  localparam OFFSET_CAPTURE_SEL = 6'h09;

  localparam [31:0] ID_VALUE = 32'h52445044;
  localparam [1:0] TAPS_FIELD = NUM_TAPS;

  reg [2:0] irq_status;
  reg [2:0] irq_enable;
  reg [15:0] trigger_ignored;
  reg [15:0] reference [0:5];
  reg latched_valid;

  wire [16:0] ignored_sum;
  wire [2:0] irq_status_next;
  wire [2:0] irq_clear;
  wire [3:0] written_shift;
  wire [2:0] written_cfg_sel;
  wire [2:0] offset_low;
  wire [2:0] offset_high;
  wire [2:0] reference_index;

  integer index;

  // DECODE
  assign offset_low = register_offset[2:0];
  assign offset_high = register_offset[5:3];
  assign register_is_command = (register_offset == OFFSET_CMD);

  // P_REF0 is at offset 12, so its index is the low three offset bits less four.
  assign reference_index = offset_low - 3'd4;

  always @* begin
    register_present = 1'b0;
    register_writable = 1'b0;
    if (register_offset <= OFFSET_CAPTURE_SEL) begin
      register_present = 1'b1;
      register_writable = (register_offset != OFFSET_ID) && (register_offset != OFFSET_BUILD) && (register_offset != OFFSET_STATUS);
    end
    if (register_offset >= 6'h0C && register_offset <= 6'h11) begin
      register_present = 1'b1;
      register_writable = 1'b1;
    end
    if (register_offset >= 6'h18 && register_offset <= 6'h27) begin
      register_present = 1'b1;
    end
  end

  // READ MUX
  always @* begin
    register_read_data = 32'd0;
    case (register_offset)
      OFFSET_ID: register_read_data = ID_VALUE;
      OFFSET_BUILD: register_read_data = {24'd0, 4'd8, 2'd0, TAPS_FIELD};
      OFFSET_CTRL: register_read_data = {20'd0, ctrl_power_shift, 1'b0, ctrl_cfg_sel, 2'd0, ctrl_swap_on_strobe, ctrl_arm};
      OFFSET_STATUS: register_read_data = {8'd0, status};
      OFFSET_BUF_ERROR: register_read_data = {16'd0, buffer_error};
      OFFSET_IRQ_STATUS: register_read_data = {29'd0, irq_status};
      OFFSET_IRQ_ENABLE: register_read_data = {29'd0, irq_enable};
      OFFSET_TRIG_IGNORED: register_read_data = {16'd0, trigger_ignored};
      OFFSET_CAPTURE_SEL: register_read_data = {29'd0, capture_sel};
      default: register_read_data = 32'd0;
    endcase
    if (register_offset >= 6'h0C && register_offset <= 6'h11) begin
      register_read_data = {16'd0, reference[reference_index]};
    end
    if (offset_high == 3'd3) begin
      register_read_data = {16'd0, power_live[offset_low * 16 +: 16]};
    end
    if (offset_high == 3'd4 && latched_valid) begin
      register_read_data = {16'd0, power_latched[offset_low * 16 +: 16]};
    end
  end

  // CONTROL REGISTERS
  assign written_shift = (register_write_data[11:8] < 4'd4) ? 4'd4 : register_write_data[11:8];
  assign written_cfg_sel = (register_write_data[6:4] > 3'd5) ? ctrl_cfg_sel : register_write_data[6:4];

  always @(posedge clk) begin
    if (!reset_n) begin
      ctrl_arm <= 1'b0;
      ctrl_swap_on_strobe <= 1'b0;
      ctrl_cfg_sel <= 3'd0;
      ctrl_power_shift <= 4'd10;
    end else if (register_write && register_offset == OFFSET_CTRL) begin
      ctrl_arm <= register_write_data[0];
      ctrl_swap_on_strobe <= register_write_data[1];
      ctrl_cfg_sel <= written_cfg_sel;
      ctrl_power_shift <= written_shift;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 3'd0;
      capture_sel <= 3'd0;
    end else begin
      if (register_write && register_offset == OFFSET_IRQ_ENABLE) begin
        irq_enable <= register_write_data[2:0];
      end
      if (register_write && register_offset == OFFSET_CAPTURE_SEL) begin
        capture_sel <= register_write_data[2:0];
      end
    end
  end

  // POWER REFERENCES
  always @(posedge clk) begin
    if (!reset_n) begin
      for (index = 0; index < 6; index = index + 1) begin
        reference[index] <= 16'd0;
      end
    end else if (register_write && register_offset >= 6'h0C && register_offset <= 6'h11) begin
      reference[reference_index] <= register_write_data[15:0];
    end
  end

  assign power_reference = {reference[5], reference[4], reference[3], reference[2], reference[1], reference[0]};

  // COMMAND PULSES
  // Each pulse lasts one cfg cycle, and the core side takes it in the first of its two core cycles.
  always @(posedge clk) begin
    if (!reset_n) begin
      command_update <= 1'b0;
      command_restart <= 1'b0;
      command_capture <= 1'b0;
      error_clear <= 1'b0;
      error_clear_mask <= 16'd0;
    end else begin
      command_update <= register_write && register_offset == OFFSET_CMD && register_write_data[0];
      command_restart <= register_write && register_offset == OFFSET_CMD && register_write_data[1];
      command_capture <= register_write && register_offset == OFFSET_CMD && register_write_data[2];
      error_clear <= register_write && register_offset == OFFSET_BUF_ERROR;
      if (register_write && register_offset == OFFSET_BUF_ERROR) begin
        error_clear_mask <= register_write_data[15:0];
      end
    end
  end

  // INTERRUPTS
  // An event taken on the edge of a clearing write survives it.
  assign irq_clear = (register_write && register_offset == OFFSET_IRQ_STATUS) ? register_write_data[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | {buffer_error_held, capture_done_held, update_done_held};

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // IGNORED TRIGGERS
  // A clearing write keeps the triggers taken on its own edge.
  assign ignored_sum = {1'b0, trigger_ignored} + {15'd0, ignored_held};

  always @(posedge clk) begin
    if (!reset_n) begin
      trigger_ignored <= 16'd0;
    end else if (register_write && register_offset == OFFSET_TRIG_IGNORED) begin
      trigger_ignored <= {14'd0, ignored_held};
    end else if (ignored_sum[16]) begin
      trigger_ignored <= 16'hFFFF;
    end else begin
      trigger_ignored <= ignored_sum[15:0];
    end
  end

  // LATCHED POWER VIEW
  // The latched values stay in the sequencer for a running update, so a cfg reset only hides them.
  always @(posedge clk) begin
    if (!reset_n) begin
      latched_valid <= 1'b0;
    end else if (latch_held) begin
      latched_valid <= 1'b1;
    end
  end

endmodule
