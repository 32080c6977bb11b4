// AXI4-Lite slave that serves one access at a time on the cfg clock.
module axi_slave (
  input clk,
  input reset_n,

  // AXI4-LITE
  input [15:0] s_axi_awaddr,
  input s_axi_awvalid,
  output reg s_axi_awready,
  input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb,
  input s_axi_wvalid,
  output reg s_axi_wready,
  output reg [1:0] s_axi_bresp,
  output reg s_axi_bvalid,
  input s_axi_bready,
  input [15:0] s_axi_araddr,
  input s_axi_arvalid,
  output reg s_axi_arready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0] s_axi_rresp,
  output reg s_axi_rvalid,
  input s_axi_rready,

  // CORE STATE
  input core_in_reset,                // registered on cfg_clk, one cycle behind the core
  input core_idle,
  input command_taken,                // the core side's takers were out of reset and locked on the edge that took the last command

  // REGISTER FILE
  output register_write,
  output [5:0] register_offset,
  output [31:0] register_write_data,
  input [31:0] register_read_data,
  input register_present,
  input register_writable,
  input register_is_command,

  // MEMORY REQUEST
  output reg memory_request,
  output memory_write,
  output [1:0] memory_target,
  output [2:0] memory_antenna,
  output [7:0] memory_word,
  output [1:0] memory_select,
  output [63:0] memory_write_data,
  input memory_done,
  input [31:0] memory_read_data
);

  localparam STATE_IDLE = 3'd0;
  localparam STATE_HANDSHAKE = 3'd1;
  localparam STATE_WAIT = 3'd2;
  localparam STATE_RESPOND = 3'd3;
  localparam STATE_COMMAND = 3'd4;

  localparam TARGET_COEFFICIENT = 2'd0;
  localparam TARGET_CAPTURE_IN = 2'd1;
  localparam TARGET_CAPTURE_OUT = 2'd2;

  localparam RESPONSE_OKAY = 2'b00;
  localparam RESPONSE_SLVERR = 2'b10;

  reg [2:0] state;
  reg access_write;
  // verilator lint_off UNUSEDSIGNAL
  reg [15:0] access_address;          // the two low bits are ignored
  // verilator lint_on UNUSEDSIGNAL
  reg [31:0] access_data;
  reg access_strobe_full;
  reg [31:0] staged_low;

  wire accept_enable;
  wire accept_write;
  wire accept_read;
  wire target_register;
  wire target_coefficient;
  wire target_capture_in;
  wire target_capture_out;
  wire target_memory;
  wire target_present;
  wire access_error;
  wire stage_low_half;
  wire command_write;
  wire core_needed;
  wire proceed;
  wire start_memory;

  // ACCEPT
  // Ready stays low until the core side holds no access, which also covers the cycles after a cfg reset.
  assign accept_enable = core_in_reset || core_idle;
  assign accept_write = (state == STATE_IDLE) && accept_enable && s_axi_awvalid && s_axi_wvalid;
  assign accept_read = (state == STATE_IDLE) && accept_enable && s_axi_arvalid && !accept_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      access_address <= 16'd0;
      access_strobe_full <= 1'b1;
    end else if (accept_write) begin
      access_address <= s_axi_awaddr;
      access_strobe_full <= (s_axi_wstrb == 4'hF);
    end else if (accept_read) begin
      access_address <= s_axi_araddr;
      access_strobe_full <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (accept_write) begin
      access_data <= s_axi_wdata;
    end
  end

  // ADDRESS DECODE
  assign target_register = (access_address[15:8] == 8'h00);
  assign target_coefficient = (access_address[15:14] == 2'b01);
  assign target_capture_in = (access_address[15:12] == 4'h8);
  assign target_capture_out = (access_address[15:12] == 4'h9);
  assign target_memory = target_coefficient || target_capture_in || target_capture_out;
  assign target_present = target_register ? register_present : target_memory;
  assign command_write = access_write && target_register && register_is_command;

  assign access_error = !target_present
    || (access_write && target_register && !register_writable)
    || (access_write && (target_capture_in || target_capture_out))
    || (access_write && !access_strobe_full)
    || (core_in_reset && target_memory)
    || (core_in_reset && command_write);

  assign stage_low_half = access_write && target_coefficient && !access_address[2];

  // CORE HANDOVER
  // An access accepted while the core reset was seen can meet its release. A
  // memory access or command therefore waits until the core side is idle,
  // which implies locked, before it is passed on.
  assign core_needed = (target_memory && !stage_low_half) || command_write;
  assign proceed = (state == STATE_HANDSHAKE) && !access_error && (core_idle || !core_needed);
  assign start_memory = proceed && target_memory && !stage_low_half;

  // REGISTER PORT
  assign register_offset = access_address[7:2];
  assign register_write_data = access_data;
  assign register_write = proceed && access_write && target_register;

  // MEMORY PORT
  assign memory_write = access_write;
  assign memory_target = target_coefficient ? TARGET_COEFFICIENT : (target_capture_in ? TARGET_CAPTURE_IN : TARGET_CAPTURE_OUT);
  assign memory_antenna = access_address[13:11];
  assign memory_word = target_coefficient ? access_address[10:3] : access_address[11:4];
  assign memory_select = target_coefficient ? {1'b0, access_address[2]} : access_address[3:2];
  assign memory_write_data = {access_data, staged_low};

  always @(posedge clk) begin
    if (!reset_n) begin
      staged_low <= 32'd0;
    end else if (proceed && stage_low_half) begin
      staged_low <= access_data;
    end
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      access_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
      memory_request <= 1'b0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready <= accept_write;
      s_axi_arready <= accept_read;
      memory_request <= start_memory;
      case (state)
        STATE_IDLE: begin
          if (accept_write) begin
            access_write <= 1'b1;
            state <= STATE_HANDSHAKE;
          end else if (accept_read) begin
            access_write <= 1'b0;
            state <= STATE_HANDSHAKE;
          end
        end

        STATE_HANDSHAKE: begin
          if (start_memory) begin
            state <= STATE_WAIT;
          end else if (proceed && command_write) begin
            state <= STATE_COMMAND;
          end else if (proceed || access_error) begin
            state <= STATE_RESPOND;
            s_axi_bvalid <= access_write;
            s_axi_bresp <= access_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rvalid <= !access_write;
            s_axi_rresp <= access_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rdata <= (access_error || !target_register) ? 32'd0 : register_read_data;
          end
        end

        STATE_WAIT: begin
          if (memory_done || core_in_reset) begin
            state <= STATE_RESPOND;
            s_axi_bvalid <= access_write;
            s_axi_bresp <= memory_done ? RESPONSE_OKAY : RESPONSE_SLVERR;
            s_axi_rvalid <= !access_write;
            s_axi_rresp <= memory_done ? RESPONSE_OKAY : RESPONSE_SLVERR;
            s_axi_rdata <= memory_done ? memory_read_data : 32'd0;
          end
        end

        // A command is answered one cycle later, from the core side's own
        // record of the edge that took it: OKAY if the takers were out of
        // reset there, SLVERR if the core reset dropped it.
        STATE_COMMAND: begin
          state <= STATE_RESPOND;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= command_taken ? RESPONSE_OKAY : RESPONSE_SLVERR;
        end

        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
