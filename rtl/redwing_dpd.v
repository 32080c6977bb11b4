// Top level of Redwing-DPD with its eight lanes, memories and control.
module redwing_dpd (
  input core_clk,
  input cfg_clk,
  input scan_clk,
  input core_rst_n,
  input cfg_rst_n,

  // AXI4-LITE
  input [15:0] s_axi_awaddr,
  input s_axi_awvalid,
  output s_axi_awready,
  input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb,
  input s_axi_wvalid,
  output s_axi_wready,
  output [1:0] s_axi_bresp,
  output s_axi_bvalid,
  input s_axi_bready,
  input [15:0] s_axi_araddr,
  input s_axi_arvalid,
  output s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0] s_axi_rresp,
  output s_axi_rvalid,
  input s_axi_rready,
  output irq,

  // FRAME TIMING
  input frame_strobe,

  // RECEIVE LANES
  input rx0_clk,
  input [15:0] rx0_i,
  input [15:0] rx0_q,
  input rx0_valid,
  input rx1_clk,
  input [15:0] rx1_i,
  input [15:0] rx1_q,
  input rx1_valid,
  input rx2_clk,
  input [15:0] rx2_i,
  input [15:0] rx2_q,
  input rx2_valid,
  input rx3_clk,
  input [15:0] rx3_i,
  input [15:0] rx3_q,
  input rx3_valid,
  input rx4_clk,
  input [15:0] rx4_i,
  input [15:0] rx4_q,
  input rx4_valid,
  input rx5_clk,
  input [15:0] rx5_i,
  input [15:0] rx5_q,
  input rx5_valid,
  input rx6_clk,
  input [15:0] rx6_i,
  input [15:0] rx6_q,
  input rx6_valid,
  input rx7_clk,
  input [15:0] rx7_i,
  input [15:0] rx7_q,
  input rx7_valid,

  // TRANSMIT LANES
  output tx0_clk,
  output [15:0] tx0_i,
  output [15:0] tx0_q,
  output tx0_valid,
  output tx1_clk,
  output [15:0] tx1_i,
  output [15:0] tx1_q,
  output tx1_valid,
  output tx2_clk,
  output [15:0] tx2_i,
  output [15:0] tx2_q,
  output tx2_valid,
  output tx3_clk,
  output [15:0] tx3_i,
  output [15:0] tx3_q,
  output tx3_valid,
  output tx4_clk,
  output [15:0] tx4_i,
  output [15:0] tx4_q,
  output tx4_valid,
  output tx5_clk,
  output [15:0] tx5_i,
  output [15:0] tx5_q,
  output tx5_valid,
  output tx6_clk,
  output [15:0] tx6_i,
  output [15:0] tx6_q,
  output tx6_valid,
  output tx7_clk,
  output [15:0] tx7_i,
  output [15:0] tx7_q,
  output tx7_valid,

  // TEST
  input scan_mode,
  input scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input [17:0] scan_in,               // chains 0 and 1 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output [17:0] scan_out
);

  // Must equal NUM_TAPS of dpd_lane, whose default the lanes use.
  localparam NUM_TAPS = 1;

  wire core_clock;
  wire cfg_clock;
  wire core_reset_n;
  wire cfg_reset_n;
  wire core_in_reset;
  reg core_reset_view;                // core reset state as the cfg side sees it
  reg command_taken;                  // the core edge that takes a command found its takers out of reset

  reg lane_reset_n;
  reg [3:0] lane_power_shift;

  wire cfg_edge;
  wire locked;
  wire cfg_in_reset;

  wire register_write;
  wire [5:0] register_offset;
  wire [31:0] register_write_data;
  wire [31:0] register_read_data;
  wire register_present;
  wire register_writable;
  wire register_is_command;

  wire ctrl_arm;
  wire ctrl_swap_on_strobe;
  wire [2:0] ctrl_cfg_sel;
  wire [3:0] ctrl_power_shift;
  wire [2:0] capture_sel;
  wire [95:0] power_reference;
  wire command_update;
  wire command_restart;
  wire command_capture;
  wire error_clear;
  wire [15:0] error_clear_mask;

  wire memory_request;
  wire memory_write;
  wire [1:0] memory_target;
  wire [2:0] memory_antenna;
  wire [7:0] memory_word;
  wire [1:0] memory_select;
  wire [63:0] memory_write_data;
  wire memory_done;
  wire [31:0] memory_read_data;
  wire core_idle;
  wire coefficient_access;
  wire capture_access;

  wire [127:0] lane_power;
  wire [127:0] power_live;
  wire [127:0] power_latched;
  wire [7:0] coef_ram_enable;
  wire coef_ram_write;
  wire [7:0] coef_ram_address;
  wire [63:0] coef_ram_write_data;
  wire [511:0] coef_ram_read_data;
  wire [511:0] coef_read_words;
  wire [63:0] coef_word;
  wire [7:0] coef_we;
  wire [5:0] coef_addr;
  wire [31:0] coef_data;
  wire [7:0] swap;
  wire update_busy;
  wire swap_pending;
  wire latch_held;
  wire update_done_held;
  wire [1:0] ignored_held;

  wire [127:0] cap_rx_i;
  wire [127:0] cap_rx_q;
  wire [127:0] cap_tx_i;
  wire [127:0] cap_tx_q;
  wire capture_in_enable;
  wire capture_in_write;
  wire [7:0] capture_in_address;
  wire [127:0] capture_in_data;
  wire [127:0] capture_in_read_data;
  wire [127:0] capture_in_word;
  wire capture_out_enable;
  wire capture_out_write;
  wire [7:0] capture_out_address;
  wire [127:0] capture_out_data;
  wire [127:0] capture_out_read_data;
  wire [127:0] capture_out_word;
  wire capture_busy;
  wire capture_done_held;

  wire [7:0] lane_armed;
  wire [7:0] lane_started;
  wire [7:0] lane_ready;
  wire [7:0] lane_underflow;
  wire [7:0] lane_overflow;
  wire buf_restart;
  wire [7:0] buf_start;
  wire buffer_running;
  wire buffer_armed;
  wire [7:0] started_status;
  wire [7:0] ready_status;
  wire [15:0] buffer_error;
  wire buffer_error_held;

  wire [23:0] status;

  // CLOCK ROOTS
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func(cfg_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clock)
  );

  // RESETS
  reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk(cfg_clock),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_n)
  );

  assign core_in_reset = ~core_reset_n;

  // The cfg side has its own flop of the core reset state. No path then
  // carries both the core reset tree and the AXI decisions in one cycle.
  always @(posedge cfg_clock) begin
    core_reset_view <= core_in_reset;
  end

  // COMMAND ACKNOWLEDGE
  // A CMD pulse is taken on the core edge that ends the core cycle begun on its
  // cfg edge, by registers that reset on core_reset_n and act only when locked.
  // This register samples the same two signals on that edge, and the slave
  // reads it on the next cfg edge to answer the command: a command that the
  // core reset dropped is answered SLVERR, one that was taken OKAY.
  always @(posedge core_clock) begin
    command_taken <= core_reset_n & locked;
  end

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      lane_reset_n <= 1'b0;
    end else begin
      lane_reset_n <= 1'b1;
    end
  end

  // LANE CONFIGURATION
  // POWER_SHIFT is registered on the core side to give the lane ports a full core cycle from one register.
  always @(posedge core_clock) begin
    lane_power_shift <= ctrl_power_shift;
  end

  // CFG PHASE
  cfg_phase u_cfg_phase (
    .cfg_clk(cfg_clock),
    .cfg_reset_n(cfg_reset_n),
    .core_clk(core_clock),
    .core_reset_n(core_reset_n),
    .cfg_edge(cfg_edge),
    .locked(locked),
    .cfg_in_reset(cfg_in_reset)
  );

  // AXI SLAVE AND REGISTERS
  axi_slave u_axi_slave (
    .clk(cfg_clock),
    .reset_n(cfg_reset_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .core_in_reset(core_reset_view),
    .core_idle(core_idle),
    .command_taken(command_taken),
    .register_write(register_write),
    .register_offset(register_offset),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .register_present(register_present),
    .register_writable(register_writable),
    .register_is_command(register_is_command),
    .memory_request(memory_request),
    .memory_write(memory_write),
    .memory_target(memory_target),
    .memory_antenna(memory_antenna),
    .memory_word(memory_word),
    .memory_select(memory_select),
    .memory_write_data(memory_write_data),
    .memory_done(memory_done),
    .memory_read_data(memory_read_data)
  );

  assign status = {ready_status, started_status, 2'd0, core_reset_view, buffer_armed, buffer_running, capture_busy, swap_pending, update_busy};

  register_file #(
    .NUM_TAPS(NUM_TAPS)
  ) u_register_file (
    .clk(cfg_clock),
    .reset_n(cfg_reset_n),
    .register_write(register_write),
    .register_offset(register_offset),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .register_present(register_present),
    .register_writable(register_writable),
    .register_is_command(register_is_command),
    .status(status),
    .buffer_error(buffer_error),
    .power_live(power_live),
    .power_latched(power_latched),
    .update_done_held(update_done_held),
    .capture_done_held(capture_done_held),
    .buffer_error_held(buffer_error_held),
    .latch_held(latch_held),
    .ignored_held(ignored_held),
    .ctrl_arm(ctrl_arm),
    .ctrl_swap_on_strobe(ctrl_swap_on_strobe),
    .ctrl_cfg_sel(ctrl_cfg_sel),
    .ctrl_power_shift(ctrl_power_shift),
    .capture_sel(capture_sel),
    .power_reference(power_reference),
    .command_update(command_update),
    .command_restart(command_restart),
    .command_capture(command_capture),
    .error_clear(error_clear),
    .error_clear_mask(error_clear_mask),
    .irq(irq)
  );

  // MEMORY ACCESS
  memory_access u_memory_access (
    .clk(core_clock),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .request(memory_request),
    .request_write(memory_write),
    .request_target(memory_target),
    .request_select(memory_select),
    .update_busy(update_busy),
    .capture_busy(capture_busy),
    .coefficient_access(coefficient_access),
    .capture_access(capture_access),
    .coefficient_word(coef_word),
    .capture_in_word(capture_in_word),
    .capture_out_word(capture_out_word),
    .done(memory_done),
    .read_data(memory_read_data),
    .idle(core_idle)
  );

  // SEQUENCER
  sequencer #(
    .NUM_TAPS(NUM_TAPS)
  ) u_sequencer (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .cfg_in_reset(cfg_in_reset),
    .command_update(command_update),
    .frame_strobe(frame_strobe),
    .ctrl_arm(ctrl_arm),
    .ctrl_swap_on_strobe(ctrl_swap_on_strobe),
    .ctrl_cfg_sel(ctrl_cfg_sel),
    .power_reference(power_reference),
    .lane_power(lane_power),
    .power_live(power_live),
    .power_latched(power_latched),
    .ram_enable(coef_ram_enable),
    .ram_write(coef_ram_write),
    .ram_address(coef_ram_address),
    .ram_write_data(coef_ram_write_data),
    .ram_read_words(coef_read_words),
    .read_word(coef_word),
    .access(coefficient_access),
    .access_write(memory_write),
    .access_antenna(memory_antenna),
    .access_word(memory_word),
    .access_data(memory_write_data),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap),
    .update_busy(update_busy),
    .swap_pending(swap_pending),
    .latch_held(latch_held),
    .update_done_held(update_done_held),
    .ignored_held(ignored_held)
  );

  // COEFFICIENT MEMORIES
  ram_256x64 u_coef_ram0 (
    .clk(core_clock),
    .enable(coef_ram_enable[0]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[63:0])
  );

  read_register u_coef_read0 (
    .clk(core_clock),
    .enable(coef_ram_enable[0]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[63:0]),
    .word(coef_read_words[63:0])
  );

  ram_256x64 u_coef_ram1 (
    .clk(core_clock),
    .enable(coef_ram_enable[1]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[127:64])
  );

  read_register u_coef_read1 (
    .clk(core_clock),
    .enable(coef_ram_enable[1]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[127:64]),
    .word(coef_read_words[127:64])
  );

  ram_256x64 u_coef_ram2 (
    .clk(core_clock),
    .enable(coef_ram_enable[2]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[191:128])
  );

  read_register u_coef_read2 (
    .clk(core_clock),
    .enable(coef_ram_enable[2]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[191:128]),
    .word(coef_read_words[191:128])
  );

  ram_256x64 u_coef_ram3 (
    .clk(core_clock),
    .enable(coef_ram_enable[3]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[255:192])
  );

  read_register u_coef_read3 (
    .clk(core_clock),
    .enable(coef_ram_enable[3]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[255:192]),
    .word(coef_read_words[255:192])
  );

  ram_256x64 u_coef_ram4 (
    .clk(core_clock),
    .enable(coef_ram_enable[4]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[319:256])
  );

  read_register u_coef_read4 (
    .clk(core_clock),
    .enable(coef_ram_enable[4]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[319:256]),
    .word(coef_read_words[319:256])
  );

  ram_256x64 u_coef_ram5 (
    .clk(core_clock),
    .enable(coef_ram_enable[5]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[383:320])
  );

  read_register u_coef_read5 (
    .clk(core_clock),
    .enable(coef_ram_enable[5]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[383:320]),
    .word(coef_read_words[383:320])
  );

  ram_256x64 u_coef_ram6 (
    .clk(core_clock),
    .enable(coef_ram_enable[6]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[447:384])
  );

  read_register u_coef_read6 (
    .clk(core_clock),
    .enable(coef_ram_enable[6]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[447:384]),
    .word(coef_read_words[447:384])
  );

  ram_256x64 u_coef_ram7 (
    .clk(core_clock),
    .enable(coef_ram_enable[7]),
    .write(coef_ram_write),
    .address(coef_ram_address),
    .write_data(coef_ram_write_data),
    .read_data(coef_ram_read_data[511:448])
  );

  read_register u_coef_read7 (
    .clk(core_clock),
    .enable(coef_ram_enable[7]),
    .write(coef_ram_write),
    .read_data(coef_ram_read_data[511:448]),
    .word(coef_read_words[511:448])
  );

  // CAPTURE
  capture_unit u_capture (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .cfg_in_reset(cfg_in_reset),
    .command_capture(command_capture),
    .buffer_running(buffer_running),
    .capture_sel(capture_sel),
    .lane_rx_i(cap_rx_i),
    .lane_rx_q(cap_rx_q),
    .lane_tx_i(cap_tx_i),
    .lane_tx_q(cap_tx_q),
    .in_enable(capture_in_enable),
    .in_write(capture_in_write),
    .in_address(capture_in_address),
    .in_data(capture_in_data),
    .in_read_data(capture_in_read_data),
    .in_word(capture_in_word),
    .out_enable(capture_out_enable),
    .out_write(capture_out_write),
    .out_address(capture_out_address),
    .out_data(capture_out_data),
    .out_read_data(capture_out_read_data),
    .out_word(capture_out_word),
    .access(capture_access),
    .access_output(memory_target[1]),
    .access_word(memory_word),
    .busy(capture_busy),
    .done_held(capture_done_held)
  );

  ram_256x128 u_capture_in_ram (
    .clk(core_clock),
    .enable(capture_in_enable),
    .write(capture_in_write),
    .address(capture_in_address),
    .write_data(capture_in_data),
    .read_data(capture_in_read_data)
  );

  ram_256x128 u_capture_out_ram (
    .clk(core_clock),
    .enable(capture_out_enable),
    .write(capture_out_write),
    .address(capture_out_address),
    .write_data(capture_out_data),
    .read_data(capture_out_read_data)
  );

  // BUFFER START
  buffer_control u_buffer_control (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .command_restart(command_restart),
    .error_clear(error_clear),
    .error_clear_mask(error_clear_mask),
    .lane_armed(lane_armed),
    .lane_started(lane_started),
    .lane_ready(lane_ready),
    .lane_underflow(lane_underflow),
    .lane_overflow(lane_overflow),
    .buf_restart(buf_restart),
    .buf_start(buf_start),
    .running(buffer_running),
    .armed(buffer_armed),
    .started_status(started_status),
    .ready_status(ready_status),
    .buffer_error(buffer_error),
    .error_held(buffer_error_held)
  );

  // TOP CHAINS
  // Chains 0 and 1 are stitched after placement.
  assign scan_out[1:0] = 2'b00;

  // LANES
  dpd_lane u_lane0 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[0]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[0]),
    .buf_start(buf_start[0]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[15:0]),
    .cap_rx_i(cap_rx_i[15:0]),
    .cap_rx_q(cap_rx_q[15:0]),
    .cap_tx_i(cap_tx_i[15:0]),
    .cap_tx_q(cap_tx_q[15:0]),
    .buf_armed(lane_armed[0]),
    .buf_started(lane_started[0]),
    .buf_ready(lane_ready[0]),
    .buf_underflow(lane_underflow[0]),
    .buf_overflow(lane_overflow[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .rx_clk(rx0_clk),
    .rx_i(rx0_i),
    .rx_q(rx0_q),
    .rx_valid(rx0_valid),
    .tx_clk(tx0_clk),
    .tx_i(tx0_i),
    .tx_q(tx0_q),
    .tx_valid(tx0_valid)
  );

  dpd_lane u_lane1 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[1]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[1]),
    .buf_start(buf_start[1]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[31:16]),
    .cap_rx_i(cap_rx_i[31:16]),
    .cap_rx_q(cap_rx_q[31:16]),
    .cap_tx_i(cap_tx_i[31:16]),
    .cap_tx_q(cap_tx_q[31:16]),
    .buf_armed(lane_armed[1]),
    .buf_started(lane_started[1]),
    .buf_ready(lane_ready[1]),
    .buf_underflow(lane_underflow[1]),
    .buf_overflow(lane_overflow[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .rx_clk(rx1_clk),
    .rx_i(rx1_i),
    .rx_q(rx1_q),
    .rx_valid(rx1_valid),
    .tx_clk(tx1_clk),
    .tx_i(tx1_i),
    .tx_q(tx1_q),
    .tx_valid(tx1_valid)
  );

  dpd_lane u_lane2 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[2]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[2]),
    .buf_start(buf_start[2]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[47:32]),
    .cap_rx_i(cap_rx_i[47:32]),
    .cap_rx_q(cap_rx_q[47:32]),
    .cap_tx_i(cap_tx_i[47:32]),
    .cap_tx_q(cap_tx_q[47:32]),
    .buf_armed(lane_armed[2]),
    .buf_started(lane_started[2]),
    .buf_ready(lane_ready[2]),
    .buf_underflow(lane_underflow[2]),
    .buf_overflow(lane_overflow[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .rx_clk(rx2_clk),
    .rx_i(rx2_i),
    .rx_q(rx2_q),
    .rx_valid(rx2_valid),
    .tx_clk(tx2_clk),
    .tx_i(tx2_i),
    .tx_q(tx2_q),
    .tx_valid(tx2_valid)
  );

  dpd_lane u_lane3 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[3]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[3]),
    .buf_start(buf_start[3]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[63:48]),
    .cap_rx_i(cap_rx_i[63:48]),
    .cap_rx_q(cap_rx_q[63:48]),
    .cap_tx_i(cap_tx_i[63:48]),
    .cap_tx_q(cap_tx_q[63:48]),
    .buf_armed(lane_armed[3]),
    .buf_started(lane_started[3]),
    .buf_ready(lane_ready[3]),
    .buf_underflow(lane_underflow[3]),
    .buf_overflow(lane_overflow[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .rx_clk(rx3_clk),
    .rx_i(rx3_i),
    .rx_q(rx3_q),
    .rx_valid(rx3_valid),
    .tx_clk(tx3_clk),
    .tx_i(tx3_i),
    .tx_q(tx3_q),
    .tx_valid(tx3_valid)
  );

  dpd_lane u_lane4 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[4]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[4]),
    .buf_start(buf_start[4]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[79:64]),
    .cap_rx_i(cap_rx_i[79:64]),
    .cap_rx_q(cap_rx_q[79:64]),
    .cap_tx_i(cap_tx_i[79:64]),
    .cap_tx_q(cap_tx_q[79:64]),
    .buf_armed(lane_armed[4]),
    .buf_started(lane_started[4]),
    .buf_ready(lane_ready[4]),
    .buf_underflow(lane_underflow[4]),
    .buf_overflow(lane_overflow[4]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .rx_clk(rx4_clk),
    .rx_i(rx4_i),
    .rx_q(rx4_q),
    .rx_valid(rx4_valid),
    .tx_clk(tx4_clk),
    .tx_i(tx4_i),
    .tx_q(tx4_q),
    .tx_valid(tx4_valid)
  );

  dpd_lane u_lane5 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[5]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[5]),
    .buf_start(buf_start[5]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[95:80]),
    .cap_rx_i(cap_rx_i[95:80]),
    .cap_rx_q(cap_rx_q[95:80]),
    .cap_tx_i(cap_tx_i[95:80]),
    .cap_tx_q(cap_tx_q[95:80]),
    .buf_armed(lane_armed[5]),
    .buf_started(lane_started[5]),
    .buf_ready(lane_ready[5]),
    .buf_underflow(lane_underflow[5]),
    .buf_overflow(lane_overflow[5]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .rx_clk(rx5_clk),
    .rx_i(rx5_i),
    .rx_q(rx5_q),
    .rx_valid(rx5_valid),
    .tx_clk(tx5_clk),
    .tx_i(tx5_i),
    .tx_q(tx5_q),
    .tx_valid(tx5_valid)
  );

  dpd_lane u_lane6 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[6]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[6]),
    .buf_start(buf_start[6]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[111:96]),
    .cap_rx_i(cap_rx_i[111:96]),
    .cap_rx_q(cap_rx_q[111:96]),
    .cap_tx_i(cap_tx_i[111:96]),
    .cap_tx_q(cap_tx_q[111:96]),
    .buf_armed(lane_armed[6]),
    .buf_started(lane_started[6]),
    .buf_ready(lane_ready[6]),
    .buf_underflow(lane_underflow[6]),
    .buf_overflow(lane_overflow[6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .rx_clk(rx6_clk),
    .rx_i(rx6_i),
    .rx_q(rx6_q),
    .rx_valid(rx6_valid),
    .tx_clk(tx6_clk),
    .tx_i(tx6_i),
    .tx_q(tx6_q),
    .tx_valid(tx6_valid)
  );

  dpd_lane u_lane7 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n),
    .coef_we(coef_we[7]),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .swap(swap[7]),
    .buf_start(buf_start[7]),
    .buf_restart(buf_restart),
    .power_shift(lane_power_shift),
    .power_avg(lane_power[127:112]),
    .cap_rx_i(cap_rx_i[127:112]),
    .cap_rx_q(cap_rx_q[127:112]),
    .cap_tx_i(cap_tx_i[127:112]),
    .cap_tx_q(cap_tx_q[127:112]),
    .buf_armed(lane_armed[7]),
    .buf_started(lane_started[7]),
    .buf_ready(lane_ready[7]),
    .buf_underflow(lane_underflow[7]),
    .buf_overflow(lane_overflow[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:16]),
    .scan_out(scan_out[17:16]),
    .rx_clk(rx7_clk),
    .rx_i(rx7_i),
    .rx_q(rx7_q),
    .rx_valid(rx7_valid),
    .tx_clk(tx7_clk),
    .tx_i(tx7_i),
    .tx_q(tx7_q),
    .tx_valid(tx7_valid)
  );

endmodule
