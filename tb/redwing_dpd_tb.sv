`timescale 1ns/1ps

module redwing_dpd_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int LATENCY = 14;
  localparam int VALID_RESET_EDGES = 6;
  localparam int DATA_RESET_EDGES = 20;
  localparam logic [31:0] VECTOR_MAGIC = 32'h52440002;
  localparam logic [31:0] NO_STREAM = 32'hFFFFFFFF;
  localparam int INFINITE = 32'h7FFFFFFF;

  localparam int SET_IDENTITY = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;
  localparam int SET_D = 3;
  localparam int SET_W = 4;
  localparam int SET_W2 = 5;
  localparam int SET_V1 = 6;
  localparam int SET_V2 = 7;
  localparam int SET_R = 8;

  localparam int FAMILY_HELD = -2;
  localparam int FAMILY_GAP = -1;
  localparam int FAMILY_DENSE = 0;
  localparam int FAMILY_GAPS = 1;
  localparam int FAMILY_SWEEP = 2;
  localparam int FAMILY_FLAT8192 = 3;
  localparam int FAMILY_FLAT = 4;
  localparam int FAMILY_LEVELS = 5;
  localparam int FAMILY_LEVELS_INVERSE = 6;
  localparam int FAMILY_FULL_SWEEP = 7;
  localparam int FAMILY_ROUNDING = 8;
  localparam int FAMILY_TIES = 9;
  localparam int FAMILIES = 10;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_BUILD = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_CMD = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_BUF_ERROR = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] REG_TRIG_IGNORED = 16'h0020;
  localparam logic [15:0] REG_CAPTURE_SEL = 16'h0024;
  localparam logic [15:0] REG_P_REF = 16'h0030;
  localparam logic [15:0] REG_POWER_AVG = 16'h0060;
  localparam logic [15:0] REG_P_LATCHED = 16'h0080;
  localparam logic [15:0] COEF_BASE = 16'h4000;
  localparam logic [15:0] CAPTURE_IN = 16'h8000;
  localparam logic [15:0] CAPTURE_OUT = 16'h9000;

  localparam logic [31:0] CMD_UPDATE = 32'h1;
  localparam logic [31:0] CMD_BUF_RESTART = 32'h2;
  localparam logic [31:0] CMD_CAPTURE = 32'h4;

  localparam logic [31:0] STATUS_UPDATE_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SWAP_PENDING = 32'h2;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h4;
  localparam logic [31:0] STATUS_BUF_RUNNING = 32'h8;
  localparam logic [31:0] STATUS_BUF_ARMED = 32'h10;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h20;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_ABORTED = 2'b11;

  // CLOCKS, RESETS AND PINS
  real period = 0.90422;
  real half = 0.452;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic [7:0] rx_clk = 8'h00;
  logic [15:0] rx_i [LANES];
  logic [15:0] rx_q [LANES];
  logic [7:0] rx_valid = 8'h00;
  wire [7:0] tx_clk;
  wire [15:0] tx_i [LANES];
  wire [15:0] tx_q [LANES];
  wire [7:0] tx_valid;

  logic [15:0] s_axi_awaddr = 16'h0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'h0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = 18'h0;
  wire [17:0] scan_out;

  // DESIGN
  redwing_dpd dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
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
    .irq(irq),
    .frame_strobe(frame_strobe),
    .rx0_clk(rx_clk[0]),
    .rx0_i(rx_i[0]),
    .rx0_q(rx_q[0]),
    .rx0_valid(rx_valid[0]),
    .tx0_clk(tx_clk[0]),
    .tx0_i(tx_i[0]),
    .tx0_q(tx_q[0]),
    .tx0_valid(tx_valid[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_i(rx_i[1]),
    .rx1_q(rx_q[1]),
    .rx1_valid(rx_valid[1]),
    .tx1_clk(tx_clk[1]),
    .tx1_i(tx_i[1]),
    .tx1_q(tx_q[1]),
    .tx1_valid(tx_valid[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_i(rx_i[2]),
    .rx2_q(rx_q[2]),
    .rx2_valid(rx_valid[2]),
    .tx2_clk(tx_clk[2]),
    .tx2_i(tx_i[2]),
    .tx2_q(tx_q[2]),
    .tx2_valid(tx_valid[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_i(rx_i[3]),
    .rx3_q(rx_q[3]),
    .rx3_valid(rx_valid[3]),
    .tx3_clk(tx_clk[3]),
    .tx3_i(tx_i[3]),
    .tx3_q(tx_q[3]),
    .tx3_valid(tx_valid[3]),
    .rx4_clk(rx_clk[4]),
    .rx4_i(rx_i[4]),
    .rx4_q(rx_q[4]),
    .rx4_valid(rx_valid[4]),
    .tx4_clk(tx_clk[4]),
    .tx4_i(tx_i[4]),
    .tx4_q(tx_q[4]),
    .tx4_valid(tx_valid[4]),
    .rx5_clk(rx_clk[5]),
    .rx5_i(rx_i[5]),
    .rx5_q(rx_q[5]),
    .rx5_valid(rx_valid[5]),
    .tx5_clk(tx_clk[5]),
    .tx5_i(tx_i[5]),
    .tx5_q(tx_q[5]),
    .tx5_valid(tx_valid[5]),
    .rx6_clk(rx_clk[6]),
    .rx6_i(rx_i[6]),
    .rx6_q(rx_q[6]),
    .rx6_valid(rx_valid[6]),
    .tx6_clk(tx_clk[6]),
    .tx6_i(tx_i[6]),
    .tx6_q(tx_q[6]),
    .tx6_valid(tx_valid[6]),
    .rx7_clk(rx_clk[7]),
    .rx7_i(rx_i[7]),
    .rx7_q(rx_q[7]),
    .rx7_valid(rx_valid[7]),
    .tx7_clk(tx_clk[7]),
    .tx7_i(tx_i[7]),
    .tx7_q(tx_q[7]),
    .tx7_valid(tx_valid[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  string test_name = "workload";
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL [%s] edge %0d: %s", test_name, core_edge, message);
    if (failures >= 10) begin
      $display("BENCH FAIL [%s] stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // CORE AND CFG CLOCKS
  // Both clocks are set in one process, so that every cfg_clk edge falls in
  // the same time step as its core_clk edge and neither sees the other's
  // flops update first.
  int core_edge = 0;

  initial begin
    forever begin
      #(half);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_edge++;
      #(half);
      core_clk = 1'b0;
    end
  end

  // RECEIVE CLOCKS
  real rx_phase [LANES];
  int rx_drift [LANES];
  real rx_drift_step [LANES];
  bit clocks_set = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : receive_clock
    initial begin
      wait (clocks_set);
      @(posedge core_clk);
      #(rx_phase[lane] * 2.0 * half);
      forever begin
        rx_clk[lane] = 1'b1;
        #(half);
        rx_clk[lane] = 1'b0;
        if (rx_drift[lane] > 0) begin
          #(half + rx_drift_step[lane]);
          rx_drift[lane]--;
        end else if (rx_drift[lane] < 0) begin
          #(half - rx_drift_step[lane]);
          rx_drift[lane]++;
        end else begin
          #(half);
        end
      end
    end
  end

  // VECTORS
  logic [31:0] info [0:511];
  logic [35:0] rx_vectors [0:32767];
  logic [35:0] expected_vectors [0:262143];
  logic [63:0] sram_image [0:4095];
  int num_taps = 0;
  int family_length [FAMILIES];
  int family_base [FAMILIES];

  task automatic load_vectors();
    logic [31:0] build;
    string name;
    reg_read(REG_BUILD, build);
    num_taps = int'(build[1:0]);
    if (build[7:4] != 4'd8) fail($sformatf("BUILD reports %0d lanes", build[7:4]));
    if (num_taps < 1 || num_taps > 3) fail($sformatf("BUILD reports NUM_TAPS %0d", num_taps));
    for (int i = 0; i < 512; i++) info[i] = 32'h0;
    name = $sformatf("tests/cases/info_t%0d.hex", num_taps);
    $readmemh(name, info);
    if (info[0] != VECTOR_MAGIC || info[1] != num_taps || info[2] != FAMILIES) begin
      fail($sformatf("no vectors for NUM_TAPS %0d in tests/cases (run model/make_cases.py --taps %0d)", num_taps, num_taps));
      $finish;
    end
    $readmemh("tests/cases/rx.hex", rx_vectors);
    $readmemh($sformatf("tests/cases/expected_t%0d.hex", num_taps), expected_vectors);
    $readmemh($sformatf("tests/cases/sram_t%0d.hex", num_taps), sram_image);
    for (int family = 0; family < FAMILIES; family++) begin
      family_length[family] = int'(info[8 + 2 * family]);
      family_base[family] = int'(info[9 + 2 * family]);
    end
  endtask

  function automatic int stream_base(input int family, input int set);
    return int'(info[256 + 16 * family + set]);
  endfunction

  // SCHEDULE OF RECEIVE SLOTS
  // Slot n of an epoch is the n-th rx_clk cycle from its sample 0. Every lane
  // plays the same schedule, so equal slots must leave on equal edges.
  int schedule_start [8];
  int schedule_family [8];
  int schedule_count = 0;
  int schedule_end = INFINITE;

  task automatic set_schedule(input int family);
    schedule_start[0] = 0;
    schedule_family[0] = family;
    schedule_count = 1;
    schedule_end = INFINITE;
  endtask

  task automatic add_segment(input int first, input int family);
    schedule_start[schedule_count] = first;
    schedule_family[schedule_count] = family;
    schedule_count++;
  endtask

  function automatic void locate(input int slot, output int family, output int offset);
    family = FAMILY_GAP;
    offset = slot - schedule_end;
    if (slot < schedule_end) begin
      for (int i = 0; i < schedule_count; i++) begin
        if (schedule_start[i] <= slot) begin
          family = schedule_family[i];
          offset = slot - schedule_start[i];
        end
      end
    end
  endfunction

  // HELD SAMPLES
  // In each {I, Q} sample here the low six bits of the x sum of iteration 5
  // carry into bit 6, which iteration 6 shifts down into y, and that carry
  // decides the last bit of m.
  // Every lane holds one sample for HELD_SLOTS slots and then a second one.
  localparam int HELD_SLOTS = 512;
  localparam logic [31:0] HELD_SAMPLES [2][LANES] = '{
    '{32'h020A04FE, 32'hDE070BBD, 32'h2B15E824, 32'hED29C240,
      32'h029D4C08, 32'hB2541AE2, 32'h5868F564, 32'hF007A0BB},
    '{32'hCBBC58C5, 32'h6D54FBEC, 32'hA409B7D2, 32'h199477C2,
      32'hE2857DF9, 32'h52DA9597, 32'hB12E81B1, 32'h7F60787D}
  };

  function automatic logic [35:0] held_sample(input int lane, input int offset);
    return {4'h1, HELD_SAMPLES[(offset / HELD_SLOTS) % 2][lane]};
  endfunction

  // Envelope m by the twelve-iteration integer CORDIC
  function automatic int envelope_of(input logic [31:0] sample);
    longint x = longint'($signed(sample[31:16]));
    longint y = longint'($signed(sample[15:0]));
    longint next_x;
    if (x < 0) x = -x;
    if (y < 0) y = -y;
    x = x << 4;
    y = y << 4;
    for (int step = 0; step < 12; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        y = y - (x >>> step);
      end else begin
        next_x = x - (y >>> step);
        y = y + (x >>> step);
      end
      x = next_x;
    end
    return int'((x * 39797 + (longint'(1) << 19)) >>> 20);
  endfunction

  function automatic logic [35:0] input_at(input int lane, input int slot);
    int family;
    int offset;
    locate(slot, family, offset);
    if (family == FAMILY_HELD) return held_sample(lane, offset);
    if (family == FAMILY_GAP) return {4'h0, 16'($urandom), 16'($urandom)};
    return rx_vectors[(family_base[family] + offset % family_length[family]) * LANES + lane];
  endfunction

  // The first outputs of a gap still carry the last samples through the
  // later taps, so their data is left unchecked.
  function automatic void expected_at(input int lane, input int slot, input int set,
                                      output logic [35:0] value, output bit data_free);
    int family;
    int offset;
    int base;
    int length;
    locate(slot, family, offset);
    data_free = 1'b0;
    if (family == FAMILY_GAP) begin
      value = 36'h0;
      data_free = (offset < 3);
      return;
    end
    if (family == FAMILY_HELD) begin
      if (set != SET_IDENTITY) fail($sformatf("held samples are checked with the identity set only, not set %0d", set));
      value = held_sample(lane, offset);
      return;
    end
    base = stream_base(family, set);
    if (base == int'(NO_STREAM)) begin
      fail($sformatf("no expected stream for family %0d and set %0d", family, set));
      value = 36'h0;
      return;
    end
    length = family_length[family];
    value = expected_vectors[(base + (offset < length ? offset : length + offset % length)) * LANES + lane];
  endfunction

  // RECEIVE DRIVERS
  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_PLAY = 1;
  localparam int DRIVE_HIGH = 2;
  int drive_mode = DRIVE_IDLE;
  realtime play_from = 0.0;
  int lane_slot [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : receive
    initial begin
      rx_i[lane] = 16'h0;
      rx_q[lane] = 16'h0;
      lane_slot[lane] = -1;
    end

    // Inputs change on the falling edge, half a period from the capture edge.
    always @(negedge rx_clk[lane]) begin
      logic [35:0] sample;
      if (drive_mode == DRIVE_PLAY && lane_slot[lane] < 0 && $realtime >= play_from) lane_slot[lane] = 0;
      if (drive_mode == DRIVE_PLAY && lane_slot[lane] >= 0) begin
        sample = input_at(lane, lane_slot[lane]);
        lane_slot[lane]++;
      end else begin
        sample = {3'b000, drive_mode == DRIVE_HIGH, 16'($urandom), 16'($urandom)};
      end
      rx_valid[lane] = sample[32];
      rx_i[lane] = sample[31:16];
      rx_q[lane] = sample[15:0];
    end
  end

  function automatic int slowest_slot();
    int slot = INFINITE;
    for (int lane = 0; lane < LANES; lane++) if (lane_slot[lane] < slot) slot = lane_slot[lane];
    return slot;
  endfunction

  function automatic int fastest_slot();
    int slot = -1;
    for (int lane = 0; lane < LANES; lane++) if (lane_slot[lane] > slot) slot = lane_slot[lane];
    return slot;
  endfunction

  // TRANSMIT CHECKER
  localparam int CHECK_OFF = 0;
  localparam int CHECK_IDLE = 1;
  localparam int CHECK_RUN = 2;
  localparam int CHECK_RESET = 3;
  int check_state = CHECK_OFF;
  bit start_allowed = 1'b0;
  int quiet_until = 0;
  int epoch_edge = 0;
  int epoch_count = 0;
  int out_index = -1;
  int active_set = SET_IDENTITY;
  int known_index = -1;
  int known_set = SET_IDENTITY;
  int pending_set = -1;
  int pending_low [LANES];
  int pending_high [LANES];
  int reset_edge = 0;
  longint valid_count = 0;
  int window_first = -1;
  int window_last = -1;
  bit window_open = 1'b0;

  always @(negedge core_clk) begin
    if (check_state != CHECK_OFF) check_outputs();
  end

  task automatic check_outputs();
    logic [35:0] got;
    logic [35:0] old_value;
    logic [35:0] new_value;
    bit old_free;
    bit new_free;
    case (check_state)
      CHECK_RESET: begin
        if (core_edge >= reset_edge + VALID_RESET_EDGES && tx_valid != 8'h00)
          fail($sformatf("tx_valid %b still high %0d edges after core_rst_n fell", tx_valid, core_edge - reset_edge));
        if (core_edge >= reset_edge + DATA_RESET_EDGES)
          for (int lane = 0; lane < LANES; lane++)
            if (tx_i[lane] != 16'h0 || tx_q[lane] != 16'h0)
              fail($sformatf("lane %0d sends %h %h, not zero, in the core reset", lane, tx_i[lane], tx_q[lane]));
      end
      CHECK_IDLE: begin
        if (tx_valid != 8'h00) begin
          if (!start_allowed) fail($sformatf("tx_valid %b rises although no lane may start", tx_valid));
          if (tx_valid != 8'hFF) fail($sformatf("lanes start apart, tx_valid %b", tx_valid));
          epoch_edge = core_edge;
          epoch_count++;
          check_state = CHECK_RUN;
        end else if (core_edge >= quiet_until) begin
          for (int lane = 0; lane < LANES; lane++)
            if (tx_i[lane] != 16'h0 || tx_q[lane] != 16'h0)
              fail($sformatf("lane %0d sends %h %h before samples flow", lane, tx_i[lane], tx_q[lane]));
        end
      end
      default: ;
    endcase
    if (check_state == CHECK_RUN) begin
      out_index = core_edge - epoch_edge;
      if (known_index >= 0 && out_index >= known_index) begin
        active_set = known_set;
        known_index = -1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        got = {3'b000, tx_valid[lane], tx_i[lane], tx_q[lane]};
        expected_at(lane, out_index, active_set, old_value, old_free);
        if (pending_set < 0) begin
          if (got[32] != old_value[32] || (!old_free && got != old_value))
            fail($sformatf("lane %0d output %0d is %h, expected %h (set %0d)", lane, out_index, got, old_value, active_set));
        end else begin
          expected_at(lane, out_index, pending_set, new_value, new_free);
          if (got[32] != old_value[32] || (!old_free && got != old_value && got != new_value))
            fail($sformatf("lane %0d output %0d is %h, neither set %0d (%h) nor set %0d (%h)",
                           lane, out_index, got, active_set, old_value, pending_set, new_value));
          if (!old_free && got != old_value && out_index < pending_high[lane]) pending_high[lane] = out_index;
          if (!new_free && got != new_value && out_index + 1 > pending_low[lane]) pending_low[lane] = out_index + 1;
        end
        if (window_open) valid_count += longint'(tx_valid[lane]);
      end
      if (window_open) begin
        if (window_first < 0) window_first = core_edge;
        window_last = core_edge;
      end
    end
  endtask

  // Sample s uses the new set when the frame_strobe input register first
  // holds high on edge f, with f = e(s), and e(s) = e(0) + s.
  function automatic int switch_index_for_edge(input int strobe_edge);
    return strobe_edge - (epoch_edge - LATENCY);
  endfunction

  task automatic expect_known_switch(input int index, input int set);
    known_index = index;
    known_set = set;
  endtask

  task automatic expect_switch(input int set);
    pending_set = set;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_low[lane] = out_index + 1;
      pending_high[lane] = INFINITE;
    end
  endtask

  // Switch on an unknown sample, common to every lane
  task automatic settle_switch();
    int low = 0;
    int high = INFINITE;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_high[lane] == INFINITE) fail($sformatf("lane %0d never changed to set %0d", lane, pending_set));
      if (pending_low[lane] > pending_high[lane])
        fail($sformatf("lane %0d mixes set %0d and set %0d between outputs %0d and %0d",
                       lane, active_set, pending_set, pending_high[lane], pending_low[lane]));
      if (pending_low[lane] > low) low = pending_low[lane];
      if (pending_high[lane] < high) high = pending_high[lane];
    end
    if (low > high) fail($sformatf("lanes change to set %0d on different samples (%0d to %0d)", pending_set, low, high));
    active_set = pending_set;
    pending_set = -1;
  endtask

  task automatic wait_index(input int index);
    while (check_state != CHECK_RUN || out_index < index) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_edge(input int edge_number);
    while (core_edge < edge_number) @(negedge core_clk);
  endtask

  // TRANSMIT CLOCKS
  int tx_edges [LANES];
  int core_edges_seen = 0;
  for (genvar lane = 0; lane < LANES; lane++) begin : transmit_clock
    initial tx_edges[lane] = 0;
    always @(posedge tx_clk[lane]) tx_edges[lane]++;
  end

  task automatic check_transmit_clocks();
    for (int lane = 0; lane < LANES; lane++)
      if (tx_edges[lane] < core_edge - 40 || tx_edges[lane] > core_edge)
        fail($sformatf("tx%0d_clk rose %0d times in %0d core_clk cycles", lane, tx_edges[lane], core_edge));
  endtask

  // TRAFFIC
  task automatic start_epoch();
    for (int lane = 0; lane < LANES; lane++) lane_slot[lane] = -1;
    schedule_end = INFINITE;
    play_from = $realtime + 2.0 * period;
    start_allowed = 1'b1;
    drive_mode = DRIVE_PLAY;
  endtask

  // Every lane plays up to the same slot, then drives invalid slots.
  task automatic stop_traffic();
    schedule_end = fastest_slot() + 3;
    while (slowest_slot() < schedule_end + 2) @(negedge core_clk);
    drive_mode = DRIVE_IDLE;
  endtask

  task automatic end_epoch();
    check_state = CHECK_IDLE;
    start_allowed = 1'b0;
    quiet_until = core_edge + LATENCY + 4;
  endtask

  // CFG_CLK CYCLE POINTS
  // Inputs change at the core_clk falling edge after a cfg_clk rising edge,
  // and outputs are sampled at the core_clk falling edge before the next one,
  // where no clock of the design moves.
  task automatic to_drive_point();
    do @(negedge core_clk); while (cfg_clk != 1'b1);
  endtask

  task automatic to_sample_point();
    do @(negedge core_clk); while (cfg_clk != 1'b0);
  endtask

  // AXI4-LITE MASTER
  bit axi_abort = 1'b0;
  bit axi_now = 1'b0;
  int axi_timeout = 4000;

  // With a hold of n >= 0, BREADY or RREADY stays low until VALID has been
  // seen on n + 1 sample points, and rises for the handshake on the next
  // edge. With -1 it is high from the start of the access.
  int axi_b_hold = -1;
  int axi_r_hold = -1;

  // With axi_now set the caller stands at a drive point, and the access is
  // offered there instead of one cfg_clk cycle later.
  task automatic axi_start();
    if (!(axi_now && cfg_clk && !core_clk)) to_drive_point();
    axi_now = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bit data_taken;
    int cycles = 0;
    int held = 0;
    resp = RESP_ABORTED;
    axi_start();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (axi_b_hold < 0);
    while (!response_done) begin
      to_sample_point();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid && !(address_done && data_done)) begin
        fail($sformatf("write response to %h before its address and data were taken", addr));
      end else if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        response_done = 1'b1;
      end else if (s_axi_bvalid) begin
        held++;
      end
      to_drive_point();
      if (axi_b_hold >= 0 && !axi_abort && !response_done && held > axi_b_hold) s_axi_bready = 1'b1;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      cycles++;
      if (axi_abort) break;
      if (cycles > axi_timeout) begin
        fail($sformatf("write to %h gets no response", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    int cycles = 0;
    int held = 0;
    resp = RESP_ABORTED;
    data = 32'h0;
    axi_start();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (axi_r_hold < 0);
    while (!response_done) begin
      to_sample_point();
      address_taken = s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid && !address_done) begin
        fail($sformatf("read data from %h before its address was taken", addr));
      end else if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        response_done = 1'b1;
      end else if (s_axi_rvalid) begin
        held++;
      end
      to_drive_point();
      if (axi_r_hold >= 0 && !axi_abort && !response_done && held > axi_r_hold) s_axi_rready = 1'b1;
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      cycles++;
      if (axi_abort) break;
      if (cycles > axi_timeout) begin
        fail($sformatf("read of %h gets no response", addr));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // One access whose response is held for six cycles, and the other kind of
  // access offered once that response is valid. The read must return
  // read_value: the written value if the write went first, the old one if
  // the read did.
  task automatic held_response_then_other(input bit write_first, input logic [31:0] write_value,
                                          input logic [31:0] read_value);
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    if (write_first) axi_b_hold = 6;
    else axi_r_hold = 6;
    fork
      if (write_first) axi_write(REG_P_REF + 20, write_value, 4'hF, write_resp);
      else axi_read(REG_P_REF + 20, value, read_resp);
      begin
        do to_sample_point(); while (!(write_first ? s_axi_bvalid : s_axi_rvalid));
        if (write_first) axi_read(REG_P_REF + 20, value, read_resp);
        else axi_write(REG_P_REF + 20, write_value, 4'hF, write_resp);
      end
    join
    axi_b_hold = -1;
    axi_r_hold = -1;
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY || value != read_value)
      fail($sformatf("%s held: the read returns %h (%0d, %0d), expected %h", write_first ? "write response" : "read response",
                     value, write_resp, read_resp, read_value));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %h to %h answers %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h answers %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value) fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic expect_write_error(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    if (resp != RESP_SLVERR) fail($sformatf("write to %h with strobe %h answers %0d, not SLVERR", addr, strobe, resp));
  endtask

  task automatic expect_read_error(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_SLVERR || data != 32'h0) fail($sformatf("read of %h answers %0d with %h, not SLVERR and zero", addr, resp, data));
  endtask

  function automatic logic [31:0] ctrl_value(input bit arm, input bit swap_on_strobe, input int config_select, input int shift);
    return {20'h0, 4'(shift), 1'b0, 3'(config_select), 2'b00, swap_on_strobe, arm};
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries);
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS %h never shows %h under mask %h", status, value, mask));
  endtask

  // One event per completion
  task automatic take_interrupt(input logic [31:0] bit_mask, input int cycles);
    logic [31:0] status;
    int waited = 0;
    while (!irq && waited < cycles) begin
      to_sample_point();
      waited++;
    end
    if (!irq) begin
      fail($sformatf("no interrupt for IRQ_STATUS %h", bit_mask));
      return;
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status != bit_mask) fail($sformatf("IRQ_STATUS is %h, expected %h", status, bit_mask));
    reg_write(REG_IRQ_STATUS, status);
    wait_cycles(24);
    reg_read(REG_IRQ_STATUS, status);
    if (status != 32'h0) fail($sformatf("IRQ_STATUS is %h after the clear, so one completion raised two events", status));
    if (irq) fail("irq stays high with IRQ_STATUS clear");
  endtask

  // COEFFICIENT MEMORIES
  function automatic logic [15:0] coef_addr(input int antenna, input int word, input bit high);
    return 16'(COEF_BASE + 16'h800 * antenna + 8 * word + (high ? 4 : 0));
  endfunction

  // The low half is staged in one register for all antennas, so a word whose
  // low half is common is written once low and then high in every antenna.
  task automatic write_memory_word(input int page, input int word);
    logic [63:0] value [LANES];
    bit common = 1'b1;
    for (int antenna = 0; antenna < LANES; antenna++) begin
      value[antenna] = sram_image[page * 2048 + antenna * 256 + word];
      if (value[antenna][31:0] != value[0][31:0]) common = 1'b0;
    end
    if (common) reg_write(coef_addr(0, word, 1'b0), value[0][31:0]);
    for (int antenna = 0; antenna < LANES; antenna++) begin
      if (!common) reg_write(coef_addr(antenna, word, 1'b0), value[antenna][31:0]);
      reg_write(coef_addr(antenna, word, 1'b1), value[antenna][63:32]);
    end
  endtask

  task automatic load_config(input int config_select);
    for (int word = 0; word < 14 * num_taps; word++) write_memory_word(0, 14 * num_taps * config_select + word);
  endtask

  task automatic load_thresholds(input int page);
    write_memory_word(page, 254);
    write_memory_word(page, 255);
  endtask

  task automatic expect_memory_word(input int antenna, input int word, input logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(coef_addr(antenna, word, 1'b0), low);
    reg_read(coef_addr(antenna, word, 1'b1), high);
    if ({high, low} != value) fail($sformatf("coefficient word %0d of antenna %0d reads %h, expected %h", word, antenna, {high, low}, value));
  endtask

  // FRAME STROBE
  // The strobe is raised before edge f, so its input register holds it from f.
  task automatic strobe_at(input int strobe_edge);
    if (core_edge >= strobe_edge - 1) fail($sformatf("strobe for edge %0d placed too late", strobe_edge));
    while (core_edge < strobe_edge - 1) @(negedge core_clk);
    frame_strobe = 1'b1;
    wait_cycles(3);
    frame_strobe = 1'b0;
  endtask

  // Strobe edge for a family slot
  function automatic int strobe_edge_for_slot(input int earliest_edge, input int family_slot, input int period_slots, input int segment_first);
    int index = switch_index_for_edge(earliest_edge);
    int offset = ((family_slot - (index - segment_first)) % period_slots + period_slots) % period_slots;
    return earliest_edge + offset;
  endfunction

  // CAPTURE
  function automatic logic [31:0] captured_input(input int lane, input int index);
    logic [35:0] sample = input_at_checked(lane, index);
    return sample[32] ? {sample[15:0], sample[31:16]} : 32'h0;
  endfunction

  function automatic logic [35:0] input_at_checked(input int lane, input int slot);
    int family;
    int offset;
    locate(slot, family, offset);
    if (family == FAMILY_HELD) return held_sample(lane, offset);
    if (family == FAMILY_GAP) return 36'h0;
    return rx_vectors[(family_base[family] + offset % family_length[family]) * LANES + lane];
  endfunction

  function automatic logic [31:0] captured_output(input int lane, input int index);
    logic [35:0] value;
    bit data_free;
    expected_at(lane, index, active_set, value, data_free);
    return {value[15:0], value[31:16]};
  endfunction

  // Capture contents from the first index that matches word 0
  task automatic check_capture(input int lane, input int first_low, input int first_high);
    logic [31:0] data [4];
    logic [31:0] value;
    int first = -1;
    int words [8] = '{0, 1, 2, 127, 128, 200, 254, 255};
    for (int j = 0; j < 4; j++) reg_read(16'(CAPTURE_IN + 4 * j), data[j]);
    for (int index = first_low; index <= first_high && first < 0; index++) begin
      if (data[0] == captured_input(lane, index) && data[1] == captured_input(lane, index + 1) &&
          data[2] == captured_input(lane, index + 2) && data[3] == captured_input(lane, index + 3))
        first = index;
    end
    if (first < 0) begin
      fail($sformatf("captured input %h %h %h %h matches no sample %0d to %0d of lane %0d",
                     data[0], data[1], data[2], data[3], first_low, first_high, lane));
      return;
    end
    foreach (words[w]) begin
      for (int j = 0; j < 4; j++) begin
        reg_read(16'(CAPTURE_IN + 16 * words[w] + 4 * j), value);
        if (value != captured_input(lane, first + 4 * words[w] + j))
          fail($sformatf("input capture word %0d sample %0d is %h, expected %h", words[w], j, value, captured_input(lane, first + 4 * words[w] + j)));
        reg_read(16'(CAPTURE_OUT + 16 * words[w] + 4 * j), value);
        if (value != captured_output(lane, first + 4 * words[w] + j))
          fail($sformatf("output capture word %0d sample %0d is %h, expected %h", words[w], j, value, captured_output(lane, first + 4 * words[w] + j)));
      end
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_edge = core_edge;
    check_state = CHECK_RESET;
    start_allowed = 1'b0;
    known_index = -1;
    pending_set = -1;
    active_set = SET_IDENTITY;
  endtask

  task automatic release_core_reset();
    to_drive_point();
    if (core_edge - reset_edge < DATA_RESET_EDGES + 4) fail("core reset released before the outputs were checked");
    end_core_reset();
  endtask

  // A short hold, down to the 16 cycles that the specification allows,
  // ends before the outputs must be zero, so they are judged as idle from
  // that edge on.
  task automatic release_core_reset_after(input int cycles);
    if (cycles < 16) fail($sformatf("core reset held for %0d cycles, below the minimum of 16", cycles));
    wait_edge(reset_edge + cycles - 1);
    to_drive_point();
    end_core_reset();
    if (quiet_until < reset_edge + DATA_RESET_EDGES) quiet_until = reset_edge + DATA_RESET_EDGES;
  endtask

  task automatic end_core_reset();
    core_rst_n = 1'b1;
    axi_now = 1'b1;
    check_state = CHECK_IDLE;
    quiet_until = core_edge;
  endtask

  int cfg_reset_edges = 0;

  task automatic assert_cfg_reset();
    to_drive_point();
    cfg_rst_n = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic release_cfg_reset();
    to_drive_point();
    cfg_rst_n = 1'b1;
    axi_abort = 1'b0;
    axi_now = 1'b1;
  endtask

  // The next access is offered a number of cfg_clk cycles after the release,
  // so that over several resets it meets every cycle in which the slave can
  // first accept it.
  task automatic offer_after_release(input int delay);
    repeat (delay) to_drive_point();
    axi_now = 1'b1;
  endtask

  // A port in reset accepts nothing. Ready is checked from the fourth cfg_clk
  // edge, once the synchronizer and its two flops have passed the reset on.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
    else cfg_reset_edges = 0;
  end

  always @(negedge core_clk) begin
    if (!cfg_clk && !cfg_rst_n && cfg_reset_edges >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high in cfg reset (aw %b w %b ar %b)", s_axi_awready, s_axi_wready, s_axi_arready));
    if (!cfg_clk && !cfg_rst_n && cfg_reset_edges >= 4 && irq) fail("irq high in cfg reset");
  end

  // AXI4-LITE HANDSHAKE RULES AT THE PORTS
  // Judged at every sample point, so each handshake counts on the cfg_clk
  // edge that follows it. The slave answers only an access whose address,
  // and for a write also its data, was taken on an earlier edge. A response
  // stays valid, with the same payload, until its ready. The slave serves
  // one access at a time, so it takes no address or data while an earlier
  // access waits for the handshake of its response; a response taken on the
  // same edge counts as done. The rules are judged from the fifth cfg_clk
  // edge after cfg_rst_n rises, where the slave's reset has ended, and
  // forgotten from the edge where it falls.
  int cfg_run_edges = 0;
  int axi_reads_open = 0;
  int axi_addresses_open = 0;
  int axi_data_open = 0;
  bit axi_r_waiting = 1'b0;
  bit axi_b_waiting = 1'b0;
  logic [31:0] axi_r_data_seen = 32'h0;
  logic [1:0] axi_r_resp_seen = 2'b00;
  logic [1:0] axi_b_resp_seen = 2'b00;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_run_edges = 0;
    else if (cfg_run_edges < INFINITE) cfg_run_edges++;
  end

  always @(negedge core_clk) begin
    if (!cfg_clk) check_axi_handshakes();
  end

  function automatic void check_axi_handshakes();
    bit read_address = s_axi_arvalid && s_axi_arready;
    bit write_address = s_axi_awvalid && s_axi_awready;
    bit write_data = s_axi_wvalid && s_axi_wready;
    bit read_response = s_axi_rvalid && s_axi_rready;
    bit write_response = s_axi_bvalid && s_axi_bready;
    int reads_left;
    int addresses_left;
    int data_left;
    if (!cfg_rst_n || cfg_run_edges < 5) begin
      axi_reads_open = 0;
      axi_addresses_open = 0;
      axi_data_open = 0;
      axi_r_waiting = 1'b0;
      axi_b_waiting = 1'b0;
      return;
    end

    // Valid held with its payload
    if (axi_r_waiting && !s_axi_rvalid) fail("s_axi_rvalid fell before s_axi_rready rose");
    if (axi_r_waiting && s_axi_rvalid && (s_axi_rdata != axi_r_data_seen || s_axi_rresp != axi_r_resp_seen))
      fail($sformatf("read response changed from %h (%0d) to %h (%0d) before s_axi_rready rose",
                     axi_r_data_seen, axi_r_resp_seen, s_axi_rdata, s_axi_rresp));
    if (axi_b_waiting && !s_axi_bvalid) fail("s_axi_bvalid fell before s_axi_bready rose");
    if (axi_b_waiting && s_axi_bvalid && s_axi_bresp != axi_b_resp_seen)
      fail($sformatf("write response changed from %0d to %0d before s_axi_bready rose", axi_b_resp_seen, s_axi_bresp));

    // A response only for an access taken earlier
    if (s_axi_rvalid && axi_reads_open == 0) fail("s_axi_rvalid high with no read address taken and unanswered");
    if (s_axi_bvalid && (axi_addresses_open == 0 || axi_data_open == 0))
      fail($sformatf("s_axi_bvalid high with %0d write addresses and %0d data taken and unanswered",
                     axi_addresses_open, axi_data_open));

    // One access at a time
    reads_left = axi_reads_open - int'(read_response && axi_reads_open > 0);
    addresses_left = axi_addresses_open - int'(write_response && axi_addresses_open > 0);
    data_left = axi_data_open - int'(write_response && axi_data_open > 0);
    if (read_address && (reads_left > 0 || addresses_left > 0 || data_left > 0))
      fail($sformatf("read address %h taken while an earlier access waits for its response", s_axi_araddr));
    if (write_address && (reads_left > 0 || addresses_left > 0))
      fail($sformatf("write address %h taken while an earlier access waits for its response", s_axi_awaddr));
    if (write_data && (reads_left > 0 || data_left > 0))
      fail($sformatf("write data %h taken while an earlier access waits for its response", s_axi_wdata));

    axi_reads_open = reads_left + int'(read_address);
    axi_addresses_open = addresses_left + int'(write_address);
    axi_data_open = data_left + int'(write_data);
    axi_r_waiting = s_axi_rvalid && !s_axi_rready;
    axi_r_data_seen = s_axi_rdata;
    axi_r_resp_seen = s_axi_rresp;
    axi_b_waiting = s_axi_bvalid && !s_axi_bready;
    axi_b_resp_seen = s_axi_bresp;
  endfunction

  // STARTUP
  task automatic power_on();
    wait_cycles(32);
    to_drive_point();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reset_edge = core_edge;
    quiet_until = core_edge + 2;
    check_state = CHECK_IDLE;
    wait_cycles(16);
    load_vectors();
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h52445044);
  endtask

  // First epoch once every write side is armed
  task automatic start_traffic(input int family);
    wait_status(STATUS_BUF_ARMED | STATUS_CORE_IN_RESET, STATUS_BUF_ARMED, 40);
    set_schedule(family);
    start_epoch();
    wait_index(0);
  endtask

  task automatic set_phases(input real phase0, input real phase1, input real phase2, input real phase3);
    real phases [4] = '{phase0, phase1, phase2, phase3};
    for (int lane = 0; lane < LANES; lane++) begin
      rx_phase[lane] = phases[lane % 4];
      rx_drift[lane] = 0;
      rx_drift_step[lane] = 0.001;
    end
    clocks_set = 1'b1;
  endtask

  task automatic finish_checks();
    logic [31:0] value;
    check_transmit_clocks();
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    reg_read(REG_IRQ_STATUS, value);
    if (value[2]) fail("IRQ_STATUS.BUF_ERROR is set");
  endtask

  // WORKLOAD WITH FRAME UPDATES
  // ARM and SWAP_ON_STROBE together: each strobe sends the waiting swap and
  // starts the next update, so strobes 2, 3 and 4 each change the set.
  task automatic test_workload();
    int config_a;
    int config_b;
    int strobe_edge;
    int sets [5] = '{SET_IDENTITY, SET_IDENTITY, SET_A, SET_B, SET_A};
    set_phases(0.05, 0.3, 0.5, 0.95);
    power_on();
    config_a = int'(info[44]);
    config_b = int'(info[45]);
    start_traffic(FAMILY_DENSE);
    window_open = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    load_config(config_a);
    load_config(config_b);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, config_a, 10));

    for (int strobe = 1; strobe <= 4; strobe++) begin
      strobe_edge = core_edge + 8;
      if (strobe >= 2) expect_known_switch(switch_index_for_edge(strobe_edge), sets[strobe]);
      strobe_at(strobe_edge);
      if (strobe >= 2) take_interrupt(32'h1, 400);
      wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
      if (strobe == 1) expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
      reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, (strobe % 2 == 1) ? config_b : config_a, 10));
    end

    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
    wait_cycles(64);
    window_open = 1'b0;
    $display("FIGURE tx_samples_per_cycle %0.4f", real'(valid_count) / real'(LANES * (window_last - window_first + 1)));
  endtask

  // PHASE SPREAD, DRIFT AND A MOVED THRESHOLD
  task automatic test_drift();
    int strobe_edge;
    set_phases(0.05, 0.3, 0.5, 0.95);
    power_on();
    start_traffic(FAMILY_SWEEP);
    rx_drift[1] = 1356;
    rx_drift[3] = 1356;
    rx_drift[6] = -1356;
    load_config(int'(info[44]));
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, int'(info[44]), 10));
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    strobe_edge = strobe_edge_for_slot(core_edge + 8, int'(info[43]), family_length[FAMILY_SWEEP], 0);
    expect_known_switch(switch_index_for_edge(strobe_edge), SET_A);
    strobe_at(strobe_edge);

    // The second swap moves th[3] while the envelope crosses both positions.
    load_config(int'(info[47]));
    load_thresholds(1);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, int'(info[47]), 10));
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    strobe_edge = strobe_edge_for_slot(core_edge + 8, int'(info[43]), family_length[FAMILY_SWEEP], 0);
    expect_known_switch(switch_index_for_edge(strobe_edge), SET_D);
    strobe_at(strobe_edge);

    while (rx_drift[1] != 0 || rx_drift[3] != 0 || rx_drift[6] != 0) wait_cycles(16);
    wait_cycles(200);
    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);
  endtask

  // CORE RESET ALONE
  // Words well past the point where the reset stops the second capture
  int kept_word_numbers [4] = '{64, 128, 200, 255};
  logic [31:0] kept_words [2][4][4];

  task automatic keep_capture_words(input bit compare);
    logic [31:0] value;
    for (int side = 0; side < 2; side++) begin
      for (int w = 0; w < 4; w++) begin
        for (int j = 0; j < 4; j++) begin
          reg_read(16'((side == 1 ? CAPTURE_OUT : CAPTURE_IN) + 16 * kept_word_numbers[w] + 4 * j), value);
          if (!compare) kept_words[side][w][j] = value;
          else if (value != kept_words[side][w][j])
            fail($sformatf("%s capture word %0d sample %0d changed from %h to %h after the core reset",
                           side == 1 ? "output" : "input", kept_word_numbers[w], j, kept_words[side][w][j], value));
        end
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    int config_a;
    int word;
    int first;
    int release_edge;
    set_phases(0.05, 0.6, 0.05, 0.6);
    power_on();
    config_a = int'(info[44]);
    start_traffic(FAMILY_GAPS);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_P_REF, 32'h1234);
    reg_write(REG_CAPTURE_SEL, 32'h3);
    load_config(config_a);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 7));
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_A);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();

    // A finished capture leaves CAPTURE_DONE set through the reset.
    first = out_index + LATENCY;
    reg_write(REG_CMD, CMD_CAPTURE);
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2);
    check_capture(3, first, first + 40);
    keep_capture_words(1'b0);

    // A read that waits for a second capture is held when the reset asserts.
    reg_write(REG_CMD, CMD_CAPTURE);
    fork
      axi_read(CAPTURE_IN, data, resp);
      begin
        wait_cycles(150);
        assert_core_reset();
      end
    join
    if (resp != RESP_SLVERR || data != 32'h0) fail($sformatf("held capture read answers %0d with %h in the core reset", resp, data));
    drive_mode = DRIVE_IDLE;

    expect_reg(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET);
    expect_write_error(REG_CMD, CMD_UPDATE, 4'hF);
    expect_read_error(coef_addr(0, 0, 1'b0));
    expect_write_error(coef_addr(0, 0, 1'b0), 32'h0, 4'hF);
    reg_write(REG_P_REF + 4, 32'h4321);
    wait_cycles(8 + LATENCY + 8);
    release_core_reset();

    // First cycle after the release: registers are kept. The write sides
    // must be armed eight cycles after the release, and STATUS is read
    // after sixteen to leave room for its own registers.
    release_edge = core_edge;
    expect_reg(REG_CTRL, 32'hFFFFFFFF, ctrl_value(1'b0, 1'b0, config_a, 7));
    wait_edge(release_edge + 16);
    reg_read(REG_STATUS, data);
    if ((data & (STATUS_CORE_IN_RESET | STATUS_BUF_ARMED)) != STATUS_BUF_ARMED)
      fail($sformatf("STATUS %h sixteen cycles after the core reset", data));
    expect_memory_word(0, 14 * num_taps * config_a, sram_image[14 * num_taps * config_a]);
    expect_reg(REG_P_REF, 32'hFFFFFFFF, 32'h1234);
    expect_reg(REG_P_REF + 4, 32'hFFFFFFFF, 32'h4321);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2);
    if (!irq) fail("irq low although CAPTURE_DONE is kept and enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_POWER_AVG, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_STATUS, 32'h0000FF0C, 32'h0);

    // Samples flow again through the identity set.
    set_schedule(FAMILY_GAPS);
    start_epoch();
    wait_index(600);
    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);

    // The stopped capture would have ended by now. It must neither have
    // written past the reset point nor raised CAPTURE_DONE.
    wait_edge(release_edge + 1100);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_STATUS, STATUS_CAPTURE_BUSY, 32'h0);
    keep_capture_words(1'b1);

    // With rx_valid high through the release no lane may start.
    drive_mode = DRIVE_HIGH;
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(8 + LATENCY + 8);
    release_core_reset();
    wait_status(STATUS_BUF_ARMED | STATUS_CORE_IN_RESET, STATUS_BUF_ARMED, 40);
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h0);
    drive_mode = DRIVE_IDLE;
    wait_cycles(16);
    set_schedule(FAMILY_GAPS);
    start_epoch();
    wait_index(300);
    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);

    // First memory read after the release
    // A read that the slave still takes in reset answers SLVERR and zero.
    // One taken later, including one taken in the last cycle in which the
    // slave sees the reset, returns its word.
    for (int delay = 0; delay <= 4; delay++) begin
      word = 14 * num_taps * config_a + delay;
      assert_core_reset();
      drive_mode = DRIVE_IDLE;
      wait_cycles(8 + LATENCY + 8);
      release_core_reset();
      offer_after_release(delay);
      axi_read(coef_addr(delay, word, delay % 2 == 1), data, resp);
      expected = (delay % 2 == 1) ? sram_image[delay * 256 + word][63:32] : sram_image[delay * 256 + word][31:0];
      if (!(resp == RESP_OKAY && data == expected) && !(resp == RESP_SLVERR && data == 32'h0))
        fail($sformatf("read of word %0d of antenna %0d offered %0d cycles after the core reset answers %0d with %h, expected %h",
                       word, delay, delay, resp, data, expected));
      if (delay == 4 && resp != RESP_OKAY) fail("read offered four cycles after the core reset still answers SLVERR");
      expect_memory_word(delay, word, sram_image[delay * 256 + word]);
    end

    swap_meets_reset(config_a);
  endtask

  // SWAP THAT MEETS THE CORE RESET
  // core_rst_n falls after edge X, so the core registers reset on X + 3, and
  // the strobe that releases a waiting swap is first held by its input
  // register on edge X + offset. The swap passes the sequencer's three
  // stages on the following edges and reaches every lane's swap register one
  // edge after the last, so only a strobe held on X - 1 or earlier sends it.
  // UPDATE_DONE must follow exactly when the swap is sent. The lanes reset
  // before a swap sent that late takes effect, so the outputs show the new
  // set only for an early strobe, and every lane is on the identity set
  // after the release.
  int swap_offsets [6] = '{-20, -1, 0, 1, 2, 3};

  function automatic string x_name(input int offset);
    if (offset == 0) return "X";
    return $sformatf("X%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  task automatic swap_meets_reset(input int config_select);
    logic [31:0] value;
    int reset_at;
    int strobe_edge;
    int set_before_reset;
    int offset;
    bit sent;
    string outputs;
    foreach (swap_offsets[i]) begin
      offset = swap_offsets[i];
      sent = offset <= -1;
      if (check_state != CHECK_RUN) start_traffic(FAMILY_GAPS);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_select, 7));
      reg_write(REG_CMD, CMD_UPDATE);
      wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);

      // Strobe and reset
      reset_at = core_edge + 24;
      strobe_edge = reset_at + offset;
      if (strobe_edge + LATENCY + 2 <= reset_at) expect_known_switch(switch_index_for_edge(strobe_edge), SET_A);
      fork
        begin
          wait_edge(strobe_edge - 1);
          frame_strobe = 1'b1;
          @(negedge core_clk);
          frame_strobe = 1'b0;
        end
        begin
          wait_edge(reset_at - 1);
          set_before_reset = active_set;
          assert_core_reset();
          drive_mode = DRIVE_IDLE;
        end
      join
      if (reset_edge != reset_at) fail($sformatf("%s: core_rst_n fell after edge %0d, not after X = %0d", x_name(offset), reset_edge, reset_at));
      if (strobe_edge + LATENCY + 2 <= reset_at && set_before_reset != SET_A)
        fail($sformatf("%s: the outputs never changed to set %0d before the core reset", x_name(offset), SET_A));
      release_core_reset_after(20);

      // First access after the release
      reg_read(REG_IRQ_STATUS, value);
      if (value != (sent ? 32'h1 : 32'h0) || irq != sent)
        fail($sformatf("strobe held on %s, core_rst_n falling after X: IRQ_STATUS reads %h with irq %b, expected %h with irq %b (swap %s)",
                       x_name(offset), value, irq, sent ? 32'h1 : 32'h0, sent, sent ? "sent" : "not sent"));
      if (set_before_reset == SET_A && !value[0]) fail($sformatf("%s: the lanes took the swap, but UPDATE_DONE is clear", x_name(offset)));
      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);

      // Every lane on the identity set
      start_traffic(FAMILY_GAPS);
      wait_index(200);
      outputs = set_before_reset == SET_A ? "on the new set" : "unchanged";
      $display("core_reset swap with the strobe held on %s: IRQ_STATUS %h, irq %b, outputs %s before the reset, identity set after it",
               x_name(offset), value, irq, outputs);
    end
  endtask

  // CFG RESET ALONE
  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int config_a;
    int config_b;
    int word;
    int first;
    set_phases(0.3, 0.95, 0.5, 0.05);
    power_on();
    config_a = int'(info[44]);
    config_b = int'(info[45]);
    start_traffic(FAMILY_DENSE);
    load_config(config_a);
    load_config(config_b);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_a, 6));
    reg_write(REG_P_REF + 8, 32'h777);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CAPTURE_SEL, 32'h2);
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);

    // A waiting swap and a held capture read meet the reset. The swap goes
    // out at once, and the read is dropped.
    reg_write(REG_CMD, CMD_CAPTURE);
    fork
      axi_read(CAPTURE_IN, data, resp);
      begin
        wait_cycles(100);
        expect_switch(SET_A);
        assert_cfg_reset();
      end
    join
    if (resp != RESP_ABORTED) fail($sformatf("held capture read completed with %0d across the cfg reset", resp));
    wait_cycles(24);
    release_cfg_reset();
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h52445044);
    expect_reg(REG_CTRL, 32'hFFFFFFFF, 32'h00000A00);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_P_REF + 8, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_CAPTURE_SEL, 32'hFFFFFFFF, 32'h0);
    wait_cycles(40);
    settle_switch();
    wait_status(STATUS_CAPTURE_BUSY | STATUS_SWAP_PENDING, 32'h0, 400);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);

    // A running update and a coefficient read held behind it meet the reset.
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_b, 10));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_B);
    fork
      axi_read(coef_addr(3, 14 * num_taps * config_b, 1'b1), data, resp);
      begin
        wait_cycles(20);
        assert_cfg_reset();
      end
    join
    if (resp != RESP_ABORTED) fail($sformatf("held coefficient read completed with %0d across the cfg reset", resp));
    wait_cycles(24);
    release_cfg_reset();
    expect_reg(REG_BUILD, 32'h000000F0, 32'h00000080);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0, 400);
    wait_cycles(40);
    settle_switch();
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    expect_memory_word(3, 14 * num_taps * config_b, sram_image[3 * 256 + 14 * num_taps * config_b]);

    // First memory access after the release
    // The staging register restarts after the reset, so only the high half
    // of the written word is compared.
    for (int delay = 0; delay <= 4; delay++) begin
      word = 14 * num_taps * config_a + delay;
      assert_cfg_reset();
      wait_cycles(8);
      release_cfg_reset();
      offer_after_release(delay);
      axi_read(coef_addr(delay, word, 1'b1), data, resp);
      if (resp != RESP_OKAY || data != sram_image[delay * 256 + word][63:32])
        fail($sformatf("first read after the cfg reset (delay %0d) answers %0d with %h, expected %h",
                       delay, resp, data, sram_image[delay * 256 + word][63:32]));

      assert_cfg_reset();
      wait_cycles(8);
      release_cfg_reset();
      offer_after_release(delay);
      axi_write(coef_addr(delay, 250, 1'b1), 32'hA5A50000 | delay, 4'hF, resp);
      if (resp != RESP_OKAY) fail($sformatf("first write after the cfg reset (delay %0d) answers %0d", delay, resp));
      expect_reg(coef_addr(delay, 250, 1'b1), 32'hFFFFFFFF, 32'hA5A50000 | delay);
    end

    // First command after the release
    // CAPTURE_SEL is back at antenna 0, and exactly one capture must run.
    assert_cfg_reset();
    wait_cycles(8);
    release_cfg_reset();
    first = out_index + LATENCY;
    axi_write(REG_CMD, CMD_CAPTURE, 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("first command after the cfg reset answers %0d", resp));
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2);
    check_capture(0, first, first + 40);
  endtask

  // POWER AVERAGE AND WEIGHTED UPDATES
  task automatic test_power();
    logic [31:0] value;
    int config_w;
    int flat_first;
    int gap_first;
    int flat_again;
    int long_first;
    int strobe_edge;
    set_phases(0.05, 0.3, 0.5, 0.95);
    power_on();
    config_w = int'(info[46]);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_w, 3));
    expect_reg(REG_CTRL, 32'hFFFFFFFF, ctrl_value(1'b0, 1'b0, config_w, 4));
    flat_first = 2 * HELD_SLOTS;
    gap_first = flat_first + 20 * family_length[FAMILY_FLAT];
    flat_again = gap_first + 600;
    long_first = flat_again + 8 * family_length[FAMILY_FLAT];
    start_traffic(FAMILY_HELD);
    add_segment(flat_first, FAMILY_FLAT);
    add_segment(gap_first, FAMILY_GAP);
    add_segment(flat_again, FAMILY_FLAT);
    add_segment(long_first, FAMILY_FLAT8192);

    // k = 4 from zero, each lane on its held samples
    // A constant m settles the average within 2^14 of m << 15 after about
    // 190 samples at k = 4, so POWER_AVG then reads m exactly.
    for (int level = 0; level < 2; level++) begin
      wait_index(level * HELD_SLOTS + 320);
      for (int lane = 0; lane < LANES; lane++)
        expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, envelope_of(HELD_SAMPLES[level][lane]));
    end

    // k = 4 from the last held sample, lane 0 at 8192
    wait_index(flat_first + 12 * 16 + 8);
    reg_read(REG_POWER_AVG, value);
    if (value > 8192 + 2 || value + 2 < 8192) fail($sformatf("POWER_AVG0 is %0d after 12 x 16 samples at k = 4", value));
    reg_write(REG_P_REF + 4 * config_w, info[41]);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    load_config(config_w);
    load_thresholds(0);
    if (out_index > gap_first - 200) fail("coefficient load ran into the gap, lengthen the first flat segment");
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, info[32 + lane]);

    // A gap of invalid slots holds the average.
    wait_index(gap_first + 500);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, info[32 + lane]);

    // P_REF written during the update serves only the next one.
    wait_index(flat_again + 40);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_W);
    reg_write(REG_P_REF + 4 * config_w, info[42]);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, info[32 + lane]);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_w, 4));
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    strobe_edge = core_edge + 8;
    expect_known_switch(switch_index_for_edge(strobe_edge), SET_W2);
    strobe_at(strobe_edge);
    take_interrupt(32'h1, 400);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, info[32 + lane]);
    if (out_index > long_first - 20) fail("updates ran into the last segment, lengthen the second flat segment");

    // k = 10 from the lane levels to 8192
    wait_index(long_first - 8);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_w, 10));
    wait_index(long_first + 12 * 1024 * 256 / 253 + 16);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(16'(REG_POWER_AVG + 4 * lane), value);
      if (value > 8192 + 2 || value + 2 < 8192) fail($sformatf("POWER_AVG%0d is %0d after 12 x 1024 samples at k = 10", lane, value));
    end
  endtask

  // COMMANDS, TRIGGERS AND INTERRUPTS
  task automatic test_commands();
    int config_a;
    int config_b;
    int strobe_edge;
    int start_edge;
    logic [31:0] value;
    set_phases(0.5, 0.05, 0.95, 0.3);
    power_on();
    config_a = int'(info[44]);
    config_b = int'(info[45]);
    start_traffic(FAMILY_DENSE);
    load_config(config_a);
    load_config(config_b);
    load_thresholds(0);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // One command, CFG_SEL rewritten while the update runs
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_A);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_b, 10));
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);

    // Three commands back to back start one update
    expect_switch(SET_B);
    reg_write(REG_CMD, CMD_UPDATE);
    reg_write(REG_CMD, CMD_UPDATE);
    reg_write(REG_CMD, CMD_UPDATE);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h2);
    reg_write(REG_TRIG_IGNORED, 32'h5);
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);

    // Strobe triggers on both core_clk parities, swaps sent at once
    for (int parity = 0; parity < 2; parity++) begin
      reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, parity == 0 ? config_a : config_b, 10));
      strobe_edge = core_edge + 8;
      if (strobe_edge % 2 != parity) strobe_edge++;
      expect_switch(parity == 0 ? SET_A : SET_B);
      strobe_at(strobe_edge);
      take_interrupt(32'h1, 2000);
      wait_cycles(32);
      settle_switch();
    end

    // Swaps released by strobes on both parities
    for (int parity = 0; parity < 2; parity++) begin
      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, parity == 0 ? config_a : config_b, 10));
      reg_write(REG_CMD, CMD_UPDATE);
      wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
      start_edge = core_edge;
      expect_memory_word(parity + 1, 14 * num_taps * config_a + 3, sram_image[(parity + 1) * 256 + 14 * num_taps * config_a + 3]);
      if (core_edge - start_edge > 200) fail("coefficient read waits although only a swap is pending");
      expect_reg(REG_STATUS, STATUS_SWAP_PENDING, STATUS_SWAP_PENDING);
      expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
      strobe_edge = core_edge + 8;
      if (strobe_edge % 2 != parity) strobe_edge++;
      expect_known_switch(switch_index_for_edge(strobe_edge), parity == 0 ? SET_A : SET_B);
      strobe_at(strobe_edge);
      take_interrupt(32'h1, 400);
    end

    // CMD.UPDATE while a swap waits cancels it and loads again
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_a, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_b, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_UPDATE_BUSY);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    strobe_edge = core_edge + 8;
    expect_known_switch(switch_index_for_edge(strobe_edge), SET_B);
    strobe_at(strobe_edge);
    take_interrupt(32'h1, 400);

    // A waiting swap goes out when SWAP_ON_STROBE is cleared
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_a, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    expect_switch(SET_A);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 10));
    take_interrupt(32'h1, 400);
    wait_cycles(32);
    settle_switch();

    // CMD.UPDATE and an armed strobe together start one update
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, config_b, 10));
    expect_switch(SET_B);
    fork
      reg_write(REG_CMD, CMD_UPDATE);
      begin
        to_drive_point();
        wait_cycles(3);
        frame_strobe = 1'b1;
        wait_cycles(3);
        frame_strobe = 1'b0;
      end
    join
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h1);

    // A coefficient read during an update waits for its last shadow write
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_a, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    start_edge = core_edge;
    expect_memory_word(5, 14 * num_taps * config_a, sram_image[5 * 256 + 14 * num_taps * config_a]);
    if (core_edge - start_edge < 8 * (14 * num_taps + 2)) fail($sformatf("coefficient read during an update took only %0d cycles", core_edge - start_edge));
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING);
    expect_switch(SET_A);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 10));
    take_interrupt(32'h1, 400);
    wait_cycles(32);
    settle_switch();
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h1);

    // A coefficient write during an update is answered after the last shadow
    // write. A low half only loads the staging register, so it completes at once.
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_b, 10));
    reg_write(REG_CMD, CMD_UPDATE);
    start_edge = core_edge;
    reg_write(coef_addr(4, 253, 1'b0), 32'h13579BDF);
    if (core_edge - start_edge > 40) fail($sformatf("low-half write during an update took %0d cycles", core_edge - start_edge));
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY, STATUS_UPDATE_BUSY);
    reg_write(coef_addr(4, 253, 1'b1), 32'h2468ACE0);
    if (core_edge - start_edge < 8 * (14 * num_taps + 2)) fail($sformatf("coefficient write during an update took only %0d cycles", core_edge - start_edge));
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING);
    expect_memory_word(4, 253, 64'h2468ACE0_13579BDF);
    expect_memory_word(4, 14 * num_taps * config_b, sram_image[4 * 256 + 14 * num_taps * config_b]);
    expect_switch(SET_B);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_b, 10));
    take_interrupt(32'h1, 400);
    wait_cycles(32);
    settle_switch();
  endtask

  // REGISTERS, MEMORIES AND CAPTURE
  task automatic test_memory();
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    int config_b;
    int first;
    set_phases(0.95, 0.5, 0.3, 0.05);
    power_on();
    config_b = int'(info[45]);

    // Reset values
    expect_reg(REG_BUILD, 32'hFFFFFFFF, {24'h0, 4'h8, 2'b00, 2'(num_taps)});
    expect_reg(REG_CTRL, 32'hFFFFFFFF, 32'h00000A00);
    expect_reg(REG_CMD, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_CAPTURE_SEL, 32'hFFFFFFFF, 32'h0);
    for (int c = 0; c < 6; c++) expect_reg(16'(REG_P_REF + 4 * c), 32'hFFFFFFFF, 32'h0);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_STATUS, 32'hFFFFFFFF, STATUS_BUF_ARMED);
    start_traffic(FAMILY_GAPS);

    // Register fields
    reg_write(REG_CTRL, 32'hFFFF0000 | ctrl_value(1'b1, 1'b1, 2, 9));
    expect_reg(REG_CTRL, 32'hFFFFFFFF, ctrl_value(1'b1, 1'b1, 2, 9));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 6, 9));
    expect_reg(REG_CTRL, 32'hFFFFFFFF, ctrl_value(1'b0, 1'b0, 2, 9));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 7, 1));
    expect_reg(REG_CTRL, 32'hFFFFFFFF, ctrl_value(1'b0, 1'b0, 2, 4));
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h7);
    reg_write(REG_CAPTURE_SEL, 32'hFFFFFFFF);
    expect_reg(REG_CAPTURE_SEL, 32'hFFFFFFFF, 32'h7);
    reg_write(REG_P_REF + 20, 32'h00012345);
    expect_reg(REG_P_REF + 20, 32'hFFFFFFFF, 32'h2345);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);

    // Error responses
    expect_read_error(16'h00F0);
    expect_read_error(16'h3000);
    expect_read_error(16'hA000);
    expect_read_error(16'hFFFC);
    expect_write_error(16'h00F0, 32'h1, 4'hF);
    expect_write_error(REG_ID, 32'h1, 4'hF);
    expect_write_error(REG_BUILD, 32'h1, 4'hF);
    expect_write_error(REG_STATUS, 32'h1, 4'hF);
    expect_write_error(REG_POWER_AVG, 32'h1, 4'hF);
    expect_write_error(REG_P_LATCHED + 28, 32'h1, 4'hF);
    expect_write_error(CAPTURE_IN + 16, 32'h1, 4'hF);
    expect_write_error(CAPTURE_OUT, 32'h1, 4'hF);
    expect_write_error(REG_P_REF + 20, 32'h00001111, 4'h3);
    expect_reg(REG_P_REF + 20, 32'hFFFFFFFF, 32'h2345);
    expect_write_error(REG_CMD, CMD_CAPTURE, 4'h1);
    expect_reg(REG_STATUS, STATUS_CAPTURE_BUSY, 32'h0);

    // A read and a write offered together: the write goes first
    fork
      axi_write(REG_P_REF + 4, 32'h0000BEEF, 4'hF, write_resp);
      axi_read(REG_P_REF + 4, value, read_resp);
    join
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY || value != 32'h0000BEEF)
      fail($sformatf("read offered with a write returns %h (%0d, %0d)", value, write_resp, read_resp));

    // A held write response and a held read response. While BREADY stays
    // low, BVALID and BRESP must hold, and a read offered meanwhile must wait
    // for the write's response, so that it returns the written value. Then
    // the same with the read's response held and a write offered. The
    // handshake rules themselves are judged at the ports on every access.
    held_response_then_other(1'b1, 32'h00001234, 32'h00001234);
    held_response_then_other(1'b0, 32'h00005678, 32'h00001234);
    expect_reg(REG_P_REF + 20, 32'hFFFFFFFF, 32'h5678);

    // A word written twice reads back as the second write
    reg_write(coef_addr(2, 253, 1'b0), 32'h0F0F0F0F);
    reg_write(coef_addr(2, 253, 1'b1), 32'hFFFF0000);
    reg_write(coef_addr(2, 253, 1'b0), 32'hF0F0F0F0);
    reg_write(coef_addr(2, 253, 1'b1), 32'h0000FFFF);
    expect_memory_word(2, 253, 64'h0000FFFF_F0F0F0F0);
    expect_write_error(coef_addr(2, 253, 1'b1), 32'h12345678, 4'h7);
    expect_memory_word(2, 253, 64'h0000FFFF_F0F0F0F0);

    // A high half after a low half to another word
    reg_write(coef_addr(0, 252, 1'b0), 32'hA5A5A5A5);
    reg_write(coef_addr(6, 253, 1'b1), 32'h5A5A5A5A);
    expect_memory_word(6, 253, 64'h5A5A5A5A_A5A5A5A5);

    // Capture with a set whose output differs from its input
    load_config(config_b);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_b, 10));
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_B);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();

    reg_write(REG_CAPTURE_SEL, 32'h3);
    first = out_index + LATENCY;
    reg_write(REG_CMD, CMD_CAPTURE);
    reg_write(REG_CAPTURE_SEL, 32'h5);
    wait_cycles(100);
    reg_write(REG_CMD, CMD_CAPTURE);
    reg_read(CAPTURE_OUT + 16 * 255 + 12, value);
    expect_reg(REG_STATUS, STATUS_CAPTURE_BUSY, 32'h0);
    take_interrupt(32'h2, 400);
    check_capture(3, first, first + 40);

    // A second capture over the first
    first = out_index + LATENCY;
    reg_write(REG_CMD, CMD_CAPTURE);
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    take_interrupt(32'h2, 400);
    check_capture(5, first, first + 40);
  endtask

  // BUFFER RESTART
  task automatic test_restart();
    logic [31:0] value;
    int config_b;
    int strobe_edge;
    set_phases(0.05, 0.3, 0.5, 0.95);
    power_on();
    config_b = int'(info[45]);
    start_traffic(FAMILY_DENSE);
    load_config(config_b);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_b, 10));
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // The restart meets a running update and a running capture.
    reg_write(REG_CMD, CMD_UPDATE);
    reg_write(REG_CMD, CMD_CAPTURE);
    stop_traffic();
    reg_write(REG_CMD, CMD_BUF_RESTART);
    wait_cycles(LATENCY + 8);
    end_epoch();
    expect_reg(REG_STATUS, STATUS_BUF_RUNNING | 32'h0000FF00, 32'h0);
    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);
    set_schedule(FAMILY_DENSE);
    start_epoch();
    wait_index(0);
    expect_reg(REG_STATUS, STATUS_BUF_RUNNING | 32'h00FFFF00, STATUS_BUF_RUNNING | 32'h00FFFF00);

    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    take_interrupt(32'h2, 400);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    strobe_edge = core_edge + 8;
    expect_known_switch(switch_index_for_edge(strobe_edge), SET_B);
    strobe_at(strobe_edge);
    take_interrupt(32'h1, 400);

    // A plain restart in traffic keeps the set and the alignment.
    wait_index(out_index + 200);
    stop_traffic();
    reg_write(REG_CMD, CMD_BUF_RESTART);
    wait_cycles(LATENCY + 8);
    end_epoch();
    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);
    set_schedule(FAMILY_DENSE);
    start_epoch();
    wait_index(400);

    // Eight cycles of drift overflow lane 2 and seven underflow lane 5. The
    // data is then undefined, so the outputs go unchecked until the restart.
    // Each lane must report its own flag alone, and no other lane any.
    reg_write(REG_IRQ_ENABLE, 32'h4);
    check_state = CHECK_OFF;
    rx_drift_step[2] = 0.008;
    rx_drift_step[5] = 0.008;
    rx_drift[2] = -904;
    rx_drift[5] = 791;
    while (rx_drift[2] != 0 || rx_drift[5] != 0) wait_cycles(16);
    wait_cycles(64);
    if (!irq) fail("no interrupt for the buffer errors");
    reg_read(REG_BUF_ERROR, value);
    if (value != 32'h00000420)
      fail($sformatf("BUF_ERROR reads %h with lane 2 eight samples ahead and lane 5 seven behind, expected 00000420", value));
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4);
    stop_traffic();
    reg_write(REG_CMD, CMD_BUF_RESTART);
    wait_cycles(LATENCY + 8);
    end_epoch();
    reg_write(REG_BUF_ERROR, 32'h00002424);
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);
    set_schedule(FAMILY_DENSE);
    start_epoch();
    wait_index(300);
    restart_meets_reset();
  endtask

  // WEIGHTED SETS OVER EVERY SEGMENT
  // Each lane holds one level and then its complement, so every bit of the
  // averages and latched powers is seen both ways. Each update is triggered
  // on a settled level, so p is exact, and its swap lands on the first
  // sample of a sweep through all seven segments.
  task automatic weighted_update(input int config_select, input int settled_index, input int level_entry,
                                 input logic [31:0] reference, input int switch_index, input int set);
    int strobe_edge;
    wait_index(settled_index);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, info[level_entry + lane]);
    reg_write(16'(REG_P_REF + 4 * config_select), reference);
    reg_write(REG_CMD, CMD_UPDATE);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, info[level_entry + lane]);
    strobe_edge = switch_index + epoch_edge - LATENCY;
    if (strobe_edge < core_edge + 4) begin
      fail($sformatf("update for set %0d ended after its switch at sample %0d, lengthen the level segments", set, switch_index));
      return;
    end
    expect_known_switch(switch_index, set);
    strobe_at(strobe_edge);
    take_interrupt(32'h1, 400);
  endtask

  task automatic test_weighting();
    int config_v;
    int settle;
    int sweep_first;
    int inverse_first;
    int last_sweep_first;
    set_phases(0.95, 0.3, 0.05, 0.5);
    power_on();
    config_v = int'(info[64]);
    settle = int'(info[69]);
    sweep_first = int'(info[70]);
    inverse_first = sweep_first + int'(info[71]);
    last_sweep_first = inverse_first + int'(info[70]);
    load_config(config_v);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, config_v, int'(info[68])));
    reg_write(REG_IRQ_ENABLE, 32'h1);

    start_traffic(FAMILY_LEVELS);
    add_segment(sweep_first, FAMILY_FULL_SWEEP);
    add_segment(inverse_first, FAMILY_LEVELS_INVERSE);
    add_segment(last_sweep_first, FAMILY_FULL_SWEEP);
    weighted_update(config_v, settle, 48, info[66], sweep_first, SET_V1);
    weighted_update(config_v, inverse_first + settle, 56, info[67], last_sweep_first, SET_V2);
    wait_index(last_sweep_first + int'(info[71]));
  endtask

  // ROUNDING POINT OF THE OUTPUT SUMS AND TIES OF THE ENVELOPE
  // A gain of 1 + 2^-14 with a cross gain of 2^-14 walks the low bits of
  // each sum through the rounding point on every lane. Then set A meets
  // samples on the ties of the envelope CORDIC's first sign decisions.
  // An update to the given set on an unknown sample, then two periods of
  // the family that plays.
  task automatic update_and_play(input int set, input int family);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(set);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    wait_index(out_index + 2 * family_length[family]);
  endtask

  task automatic test_rounding();
    int config_r;
    int config_a;
    int ties_first;
    set_phases(0.5, 0.95, 0.3, 0.05);
    power_on();
    config_r = int'(info[65]);
    config_a = int'(info[44]);
    load_config(config_r);
    load_thresholds(0);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_r, 10));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    start_traffic(FAMILY_ROUNDING);
    wait_index(64);
    update_and_play(SET_R, FAMILY_ROUNDING);

    // Ties of the envelope CORDIC: after eight invalid slots, which clear
    // the history, every lane plays samples whose y lies within 4 LSB of
    // zero where iteration 1, 2 or 3 takes its sign, in every quadrant.
    // Under set A each of them moves the output if m moves by one LSB.
    ties_first = fastest_slot() + 16;
    add_segment(ties_first - 8, FAMILY_GAP);
    add_segment(ties_first, FAMILY_TIES);
    load_config(config_a);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 10));
    wait_index(ties_first + 8);
    update_and_play(SET_A, FAMILY_TIES);
  endtask

  // BUFFER ERRORS LANE BY LANE
  // One lane at a time drifts until the interrupt shows its error, and then
  // stops, so that no second flag follows. BUF_ERROR must hold exactly that
  // bit. The data is undefined meanwhile, so the outputs go unchecked until
  // the restart.
  task automatic restart_buffers();
    stop_traffic();
    reg_write(REG_CMD, CMD_BUF_RESTART);
    wait_cycles(LATENCY + 8);
    end_epoch();
    expect_reg(REG_STATUS, STATUS_BUF_RUNNING, 32'h0);
    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);
    set_schedule(FAMILY_DENSE);
    start_epoch();
    wait_index(0);
    expect_reg(REG_STATUS, STATUS_BUF_RUNNING | 32'h00FFFF00, STATUS_BUF_RUNNING | 32'h00FFFF00);
  endtask

  task automatic force_buffer_error(input int lane, input bit overflow);
    logic [31:0] flag;
    flag = overflow ? (32'h100 << lane) : (32'h1 << lane);
    check_state = CHECK_OFF;
    rx_drift_step[lane] = 0.03;         // one sample of slip in 30 cycles
    rx_drift[lane] = overflow ? -400 : 400;
    while (!irq && rx_drift[lane] != 0) @(negedge core_clk);
    rx_drift[lane] = 0;
    if (!irq) fail($sformatf("no interrupt for %s on lane %0d", overflow ? "overflow" : "underflow", lane));
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, flag);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4);
    restart_buffers();
    reg_write(REG_BUF_ERROR, flag);
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);
    if (irq) fail("irq stays high with IRQ_STATUS clear");
    wait_index(64);
  endtask

  // FILL BOUNDARIES
  // Every lane runs fast until BUF_ERROR shows its overflow, where its
  // synchronized fill has just reached 14. Slowing its receive clock by 12.5
  // samples of phase then holds the fill at 1 on every core edge, and one
  // sample more holds it at 0, so each flag is judged on a steady fill about
  // half a sample from either boundary.
  task automatic shift_receive_phases(input real samples);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_drift_step[lane] = 0.004;
      rx_drift[lane] = $rtoi(samples * 2.0 * half / 0.004 + 0.5);
    end
    for (int lane = 0; lane < LANES; lane++) while (rx_drift[lane] != 0) wait_cycles(16);
    wait_cycles(16);
  endtask

  task automatic walk_fill();
    logic [31:0] value;
    logic [7:0] stopped = 8'h00;
    check_state = CHECK_OFF;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_drift_step[lane] = 0.012;
      rx_drift[lane] = -1000;
    end
    while (stopped != 8'hFF) begin
      reg_read(REG_BUF_ERROR, value);
      if (value[7:0] != 8'h00) fail($sformatf("BUF_ERROR %h shows underflow while the receive clocks run fast", value));
      for (int lane = 0; lane < LANES; lane++) begin
        if (!stopped[lane] && (value[8 + lane] || rx_drift[lane] == 0)) begin
          if (!value[8 + lane]) fail($sformatf("no overflow on lane %0d after 12 ns of receive drift", lane));
          rx_drift[lane] = 0;
          stopped[lane] = 1'b1;
        end
      end
    end

    // Fill of 1, neither flag
    shift_receive_phases(12.5);
    reg_write(REG_BUF_ERROR, 32'h0000FFFF);
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(64);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0);

    // Fill of 0, underflow alone
    shift_receive_phases(1.0);
    wait_cycles(64);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h000000FF);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4);
    restart_buffers();
    reg_write(REG_BUF_ERROR, 32'h000000FF);
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    wait_index(64);
  endtask

  // ONE LANE DRIFTED APART
  // From a normal start one lane's receive clock runs 4 ps a period slow
  // or fast, 226 periods a sample, while the others keep the core rate.
  // Eight samples slow passes the read side over the write side, so the
  // fill wraps below zero and must read as underflow alone. Eight samples
  // fast must read as overflow alone.
  // Twenty samples slow carries lane 6's synchronized fill from 6 on past
  // 23 to 18, which a flag judged on the fill alone takes as overflow, so
  // underflow must keep its direction. Twenty samples fast carries it past
  // 24 to 26, where overflow must keep its. Both end well clear of the band
  // that clears the flag, at 13 and at 1.
  task automatic drift_lane_apart(input int lane, input bit fast, input int samples);
    logic [31:0] value;
    logic [31:0] flag;
    int periods;
    flag = fast ? (32'h100 << lane) : (32'h1 << lane);
    periods = $rtoi(samples * 2.0 * half / 0.004 + 0.5);
    check_state = CHECK_OFF;
    rx_drift_step[lane] = 0.004;
    rx_drift[lane] = fast ? -periods : periods;
    while (rx_drift[lane] != 0) wait_cycles(16);
    wait_cycles(64);
    reg_read(REG_BUF_ERROR, value);
    if (value != flag && fast)
      fail($sformatf("BUF_ERROR reads %h with lane %0d %0d samples ahead, expected %h (OVERFLOW alone)", value, lane,
                     samples, flag));
    if (value != flag && !fast)
      fail($sformatf("BUF_ERROR reads %h with lane %0d %0d samples behind, expected %h (UNDERFLOW alone)", value, lane,
                     samples, flag));
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4);
    restart_buffers();
    reg_write(REG_BUF_ERROR, 32'h0000FFFF);
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_BUF_ERROR, 32'hFFFFFFFF, 32'h0);
    wait_index(64);
  endtask

  task automatic test_errors();
    set_phases(0.3, 0.05, 0.95, 0.5);
    power_on();
    start_traffic(FAMILY_DENSE);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wait_index(64);
    for (int lane = 0; lane < LANES; lane++) begin
      force_buffer_error(lane, 1'b0);
      force_buffer_error(lane, 1'b1);
    end
    walk_fill();
    drift_lane_apart(6, 1'b0, 8);
    drift_lane_apart(6, 1'b1, 8);
    drift_lane_apart(6, 1'b0, 20);
    drift_lane_apart(6, 1'b1, 20);
  endtask

  // WATCHDOG
  int watchdog_cycles = 40000;

  // CMD WRITES THAT MEET THE CORE RESET
  // Edge C starts the command's pulse, and a command passed to the core side
  // is answered one cfg_clk cycle later, on C+2. The reset-free write must be
  // answered two edges after the edge that takes it, so C is that edge for
  // every k.
  int write_address_edge = -1;
  int write_data_edge = -1;
  int write_answer_edge = -1;
  int take_delay = 2;
  int read_address_edge = -1;

  always @(negedge core_clk) begin
    if (!cfg_clk && s_axi_awvalid && s_axi_awready) write_address_edge = core_edge + 1;
    if (!cfg_clk && s_axi_wvalid && s_axi_wready) write_data_edge = core_edge + 1;
    if (s_axi_bvalid && s_axi_bready && write_answer_edge < 0) write_answer_edge = core_edge;
    if (!cfg_clk && s_axi_arvalid && s_axi_arready) read_address_edge = core_edge + 1;
  end

  function automatic string response_name(input logic [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_ABORTED: return "no answer";
      default: return $sformatf("response %0d", resp);
    endcase
  endfunction

  function automatic string edge_name(input int offset);
    if (offset == 0) return "C";
    return $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic string command_name(input logic [31:0] command);
    case (command)
      CMD_UPDATE: return "UPDATE";
      CMD_CAPTURE: return "CAPTURE";
      CMD_BUF_RESTART: return "BUF_RESTART";
      default: return $sformatf("CMD %h", command);
    endcase
  endfunction

  // Answer that the interface table gives for edge C+k
  function automatic logic [1:0] table_response(input int k);
    return k >= 0 ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic int table_answer_offset(input int k);
    return k <= -4 ? 0 : 2;
  endfunction

  // Only a taken UPDATE loads the trigger's latch registers. Release 2.0
  // also loaded them at k = -1.
  function automatic bit table_latches(input int k);
    return k >= 0;
  endfunction

  // A taken CAPTURE writes input word 0 on edge C+6, so a reset at k = 3 or
  // earlier stops it first.
  function automatic bit table_writes_first_word(input int k);
    return k >= 4;
  endfunction

  task automatic timed_command(input logic [31:0] command, input int offer_edge, output logic [1:0] resp,
                               output int taken_edge, output int answer_edge);
    wait_edge(offer_edge);
    if (core_edge != offer_edge || !cfg_clk) fail($sformatf("CMD write for edge %0d offered after edge %0d", offer_edge, core_edge));
    write_address_edge = -1;
    write_data_edge = -1;
    write_answer_edge = -1;
    axi_now = 1'b1;
    axi_write(REG_CMD, command, 4'hF, resp);
    taken_edge = write_address_edge > write_data_edge ? write_address_edge : write_data_edge;
    answer_edge = write_answer_edge;
  endtask

  // One command with core_rst_n falling just before edge C+k
  task automatic command_meets_reset(input logic [31:0] command, input int k, output logic [1:0] resp,
                                     output int command_edge, output int answer_offset);
    int offer_edge;
    int taken_edge;
    int answer_edge;
    to_drive_point();
    offer_edge = core_edge + 8;
    command_edge = offer_edge + take_delay;
    fork
      timed_command(command, offer_edge, resp, taken_edge, answer_edge);
      begin
        wait_edge(command_edge + k - 2);
        assert_core_reset();
        drive_mode = DRIVE_IDLE;
      end
    join
    if (reset_edge + 1 != command_edge + k)
      fail($sformatf("k %0d: first core_clk edge after core_rst_n falls is %s", k, edge_name(reset_edge + 1 - command_edge)));
    if (taken_edge != command_edge)
      fail($sformatf("k %0d: %s write taken on edge %s, not on C as in the reset-free write", k, command_name(command), edge_name(taken_edge - command_edge)));
    answer_offset = answer_edge - command_edge;
    if (resp != table_response(k) || answer_offset != table_answer_offset(k))
      fail($sformatf("k %0d: %s answers %s on edge %s, expected %s on edge %s", k, command_name(command), response_name(resp),
                     edge_name(answer_offset), response_name(table_response(k)), edge_name(table_answer_offset(k))));
  endtask

  task automatic release_after_command();
    wait_edge(reset_edge + DATA_RESET_EDGES + 8);
    release_core_reset();
  endtask

  task automatic expect_settled_powers(input int power [LANES]);
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, power[lane]);
  endtask

  function automatic string powers_text(input int power [LANES]);
    string text = "";
    for (int lane = 0; lane < LANES; lane++) text = {text, lane == 0 ? "" : " ", $sformatf("%h", 16'(power[lane]))};
    return text;
  endfunction

  // All eight P_LATCHED registers, with the answer of the first read
  task automatic read_latched_powers(output int power [LANES], output logic [1:0] first_resp);
    logic [31:0] value;
    logic [1:0] resp;
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(16'(REG_P_LATCHED + 4 * lane), value, resp);
      if (lane == 0) first_resp = resp;
      if (resp != RESP_OKAY) fail($sformatf("read of P_LATCHED%0d answers %s", lane, response_name(resp)));
      power[lane] = int'(value);
    end
  endtask

  // CAPTURE MEMORY IMAGE
  // Both capture memories as the commands below must leave them
  localparam int CAPTURE_WORDS = 256;
  localparam int CAPTURE_HEAD = 4;
  logic [31:0] capture_image [2][CAPTURE_WORDS][4];

  function automatic logic [15:0] capture_address(input int side, input int word, input int j);
    return 16'((side == 1 ? CAPTURE_OUT : CAPTURE_IN) + 16 * word + 4 * j);
  endfunction

  task automatic keep_capture_image();
    for (int side = 0; side < 2; side++)
      for (int word = 0; word < CAPTURE_WORDS; word++)
        for (int j = 0; j < 4; j++)
          reg_read(capture_address(side, word, j), capture_image[side][word][j]);
  endtask

  // Words 0 to words - 1 of both memories against the image
  task automatic compare_capture_image(input string when, input int words);
    logic [31:0] value [4];
    bit changed;
    string side_name;
    for (int side = 0; side < 2; side++) begin
      side_name = side == 1 ? "output" : "input";
      for (int word = 0; word < words; word++) begin
        changed = 1'b0;
        for (int j = 0; j < 4; j++) begin
          reg_read(capture_address(side, word, j), value[j]);
          if (value[j] != capture_image[side][word][j]) changed = 1'b1;
        end
        if (changed)
          fail($sformatf("%s: %s capture word %0d is %h %h %h %h, expected %h %h %h %h", when,
                         side_name, word, value[0], value[1], value[2], value[3],
                         capture_image[side][word][0], capture_image[side][word][1],
                         capture_image[side][word][2], capture_image[side][word][3]));
      end
    end
  endtask

  // UPDATE AROUND THE RELEASE OF THE CORE RESET
  // Edge R is the cfg_clk edge before core_rst_n rises. The core side locks
  // to cfg_clk again after the release, so R is placed on either parity of
  // the cfg_clk cycles counted from the last cfg reset.
  int release_edge = -1;
  int cfg_release_edge = 0;

  always @(posedge cfg_rst_n) cfg_release_edge = core_edge;

  task automatic reset_and_release(input int parity);
    assert_core_reset();
    wait_cycles(8 + LATENCY + 8);
    to_drive_point();
    if (((core_edge + 2 - cfg_release_edge) / 2) % 2 != parity) to_drive_point();
    release_core_reset();
    release_edge = core_edge;
  endtask

  function automatic string release_name(input int edge_number);
    return $sformatf("R+%0d", edge_number - release_edge);
  endfunction

  function automatic string cycle_name(input int offset);
    if (offset == 0) return "S";
    return $sformatf("S%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  task automatic timed_status_read(input int offer_edge, output logic [31:0] value, output logic [1:0] resp,
                                   output int taken_edge);
    wait_edge(offer_edge);
    if (core_edge != offer_edge || !cfg_clk) fail($sformatf("STATUS read for edge %0d offered after edge %0d", offer_edge, core_edge));
    read_address_edge = -1;
    axi_now = 1'b1;
    axi_read(REG_STATUS, value, resp);
    taken_edge = read_address_edge;
  endtask

  // Each STATUS read shows what the slave sees on the edge that takes it.
  // Returns the last such edge that still shows the core reset, from R.
  task automatic find_release_alignment(input int parity, output int last_seen_edge);
    logic [31:0] value;
    logic [1:0] resp;
    int offer_edge;
    int taken_edge;
    int first_clear_edge = -1;
    last_seen_edge = -1;
    for (int delay = 0; delay <= 4; delay++) begin
      reset_and_release(parity);
      offer_edge = release_edge + 2 * delay;
      timed_status_read(offer_edge, value, resp, taken_edge);
      if (resp != RESP_OKAY) fail($sformatf("STATUS read offered after edge %s answers %s", release_name(offer_edge), response_name(resp)));
      if (value[5]) begin
        if (value != 32'h20) fail($sformatf("STATUS reads %h on edge %s, expected 0x20 while the slave sees the core reset", value, release_name(taken_edge)));
        if (first_clear_edge >= 0)
          fail($sformatf("STATUS shows the core reset on edge %s after it was clear on edge %s", release_name(taken_edge), release_name(first_clear_edge)));
        if (taken_edge != offer_edge + take_delay)
          fail($sformatf("STATUS read offered after edge %s in the core reset is taken on edge %s", release_name(offer_edge), release_name(taken_edge)));
        last_seen_edge = taken_edge - release_edge;
      end else if (first_clear_edge < 0) begin
        first_clear_edge = taken_edge;
      end
      $display("release alignment, parity %0d: STATUS read offered after edge %s, taken on edge %s, reads %h",
               parity, release_name(offer_edge), release_name(taken_edge), value);
    end
    if (last_seen_edge < 0 || first_clear_edge < 0) fail("no STATUS read shows the slave stop seeing the core reset");
  endtask

  // UPDATE AT K = -1 OVER AN EARLIER LATCH
  // A taken UPDATE of configuration W at the flat levels loads P_LATCHED
  // with them. After a core reset the lanes hold their first held levels,
  // which differ from the flat ones on every lane, and an UPDATE of
  // configuration A with another reference meets the reset at k = -1. It
  // must leave P_LATCHED at the flat levels, and the next taken UPDATE must
  // weight configuration W with its own reference and trigger powers (set
  // W2), neither with A nor with the reference of the first update (set W).
  task automatic update_over_latch(input int update_cycles);
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] first_resp;
    int config_w;
    int config_a;
    int flat [LANES];
    int held [LANES];
    int read_power [LANES];
    int command_edge;
    int answer_offset;
    config_w = int'(info[46]);
    config_a = int'(info[44]);
    for (int lane = 0; lane < LANES; lane++) begin
      flat[lane] = int'(info[32 + lane]);
      held[lane] = envelope_of(HELD_SAMPLES[0][lane]);
      if (held[lane] == flat[lane]) fail($sformatf("lane %0d has the same held and flat level %h, so a latch there goes unseen", lane, held[lane]));
    end
    load_config(config_w);
    load_thresholds(0);
    reg_write(16'(REG_P_REF + 4 * config_w), info[41]);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_w, 4));

    // Taken UPDATE at the flat levels
    start_traffic(FAMILY_FLAT);
    wait_index(320);
    expect_settled_powers(flat);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_W);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    read_latched_powers(read_power, first_resp);
    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after the taken UPDATE, expected %s", powers_text(read_power), powers_text(flat)));

    // Dropped UPDATE at the held levels
    assert_core_reset();
    drive_mode = DRIVE_IDLE;
    release_after_command();
    read_latched_powers(read_power, first_resp);
    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after a core reset, expected %s as before it", powers_text(read_power), powers_text(flat)));
    reg_write(16'(REG_P_REF + 4 * config_a), 32'h7FFF);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 4));
    start_traffic(FAMILY_HELD);
    wait_index(320);
    expect_settled_powers(held);
    if (out_index + LATENCY + 40 > HELD_SLOTS) fail("UPDATE placed too close to the second held level");
    command_meets_reset(CMD_UPDATE, -1, resp, command_edge, answer_offset);
    release_after_command();
    read_latched_powers(read_power, first_resp);
    if (read_power != flat)
      fail($sformatf("k -1 over an earlier latch: P_LATCHED0..7 read %s after the UPDATE, expected %s as before it", powers_text(read_power), powers_text(flat)));
    wait_edge(command_edge + 2 * update_cycles + 100);
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h0) fail($sformatf("k -1 over an earlier latch: IRQ_STATUS is %h after the UPDATE", value));
    $display("command_reset k -1 UPDATE over an earlier latch: %s on edge %s, P_LATCHED0..7 %s, first access after the release %s",
             response_name(resp), edge_name(answer_offset), powers_text(read_power), response_name(first_resp));

    // Next taken UPDATE
    reg_write(16'(REG_P_REF + 4 * config_w), info[42]);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_w, 4));
    start_traffic(FAMILY_FLAT);
    wait_index(320);
    expect_settled_powers(flat);
    reg_write(REG_CMD, CMD_UPDATE);
    expect_switch(SET_W2);
    take_interrupt(32'h1, 2000);
    wait_cycles(32);
    settle_switch();
    read_latched_powers(read_power, first_resp);
    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after the next taken UPDATE, expected %s", powers_text(read_power), powers_text(flat)));
    $display("command_reset next taken UPDATE: set W2 from configuration %0d, P_REF %0d and P_LATCHED0..7 %s", config_w, info[42], powers_text(read_power));

    assert_core_reset();
    drive_mode = DRIVE_IDLE;
    release_after_command();
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 0, 4));
  endtask

  // UPDATE DROPPED WHILE AN UPDATE RUNS
  // About 40 cycles into a taken UPDATE a second one meets the core reset at
  // k = -1. The reset drops it, so it has no effect, and TRIG_IGNORED must
  // not count it as a trigger that the running update ignored.
  task automatic update_dropped_while_running(input int update_cycles);
    logic [31:0] value;
    logic [31:0] ignored;
    logic [1:0] resp;
    int offer_edge;
    int taken_edge;
    int answer_edge;
    int command_edge;
    int answer_offset;
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 0, 4));
    reg_write(REG_TRIG_IGNORED, 32'h0);
    start_traffic(FAMILY_HELD);
    wait_index(64);

    // Taken UPDATE
    to_drive_point();
    offer_edge = core_edge + 4;
    timed_command(CMD_UPDATE, offer_edge, resp, taken_edge, answer_edge);
    if (resp != RESP_OKAY) fail($sformatf("UPDATE before the dropped one answers %s, expected OKAY", response_name(resp)));
    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY, STATUS_UPDATE_BUSY);

    // Dropped UPDATE
    wait_edge(taken_edge + 29);
    command_meets_reset(CMD_UPDATE, -1, resp, command_edge, answer_offset);
    if (command_edge - taken_edge >= update_cycles)
      fail($sformatf("second UPDATE taken %0d cycles after the first, which ends within %0d", command_edge - taken_edge, update_cycles));
    release_core_reset_after(18);
    start_traffic(FAMILY_HELD);
    wait_index(64);
    reg_read(REG_TRIG_IGNORED, ignored);
    if (ignored != 32'h0)
      fail($sformatf("TRIG_IGNORED reads %h after an UPDATE that the core reset dropped at k -1 while an update ran, expected 00000000", ignored));
    reg_write(REG_TRIG_IGNORED, 32'h0);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h0) fail($sformatf("IRQ_STATUS reads %h after the core reset stopped the running update, expected 00000000", value));
    $display("command_reset k -1 UPDATE while an update runs: taken %0d cycles after the first, %s on edge %s, TRIG_IGNORED %h",
             command_edge - taken_edge, response_name(resp), edge_name(answer_offset), ignored);
  endtask

  // Each UPDATE follows a cfg reset, so P_LATCHED reads zero until it is
  // loaded, and meets settled held levels, so one that loads it loads exactly
  // the lane envelopes. A CAPTURE that writes meets one held level, so its
  // first input word holds one sample of antenna 5 four times.
  task automatic test_command_reset();
    logic [31:0] value;
    logic [31:0] first_sample;
    logic [1:0] resp;
    logic [1:0] first_resp;
    int power [LANES];
    int offer_edge;
    int taken_edge;
    int answer_edge;
    int command_edge;
    int answer_offset;
    int update_cycles;
    int capture_cycles;
    int done_cycles;
    int capture_slot;
    int expected_power;
    int last_seen_edge;
    int seen_edge;
    int kept_power [LANES];
    int read_power [LANES];
    int expected_powers [LANES];
    bit seen;
    bit latched;
    string effect;

    // Both capture memories are read whole twice, at about twelve core_clk
    // cycles a sample.
    watchdog_cycles = 120000;
    set_phases(0.05, 0.3, 0.5, 0.95);
    power_on();
    for (int lane = 0; lane < LANES; lane++) power[lane] = envelope_of(HELD_SAMPLES[0][lane]);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 0, 4));
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CAPTURE_SEL, 32'h3);
    start_traffic(FAMILY_HELD);
    wait_index(320);
    expect_settled_powers(power);

    // Reset-free UPDATE, swap left waiting
    to_drive_point();
    offer_edge = core_edge + 4;
    timed_command(CMD_UPDATE, offer_edge, resp, taken_edge, answer_edge);
    take_delay = taken_edge - offer_edge;
    command_edge = answer_edge - 2;
    if (resp != RESP_OKAY) fail($sformatf("reset-free UPDATE answers %s", response_name(resp)));
    if (command_edge != taken_edge)
      fail($sformatf("reset-free UPDATE taken on edge %0d and answered on edge %0d, not one cfg_clk cycle later", taken_edge, answer_edge));
    if (take_delay < 2 || take_delay % 2 != 0) fail($sformatf("reset-free UPDATE taken %0d edges after it is offered", take_delay));
    $display("reset-free UPDATE: offered after edge %0d, taken on edge %0d = C, answered %s on edge %0d = C+2",
             offer_edge, taken_edge, response_name(resp), answer_edge);
    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
    update_cycles = core_edge - command_edge;
    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, power[lane]);

    // Reset-free CAPTURE of antenna 3
    to_drive_point();
    offer_edge = core_edge + 4;
    timed_command(CMD_CAPTURE, offer_edge, resp, taken_edge, answer_edge);
    if (resp != RESP_OKAY || taken_edge != offer_edge + take_delay || answer_edge != taken_edge + 2)
      fail($sformatf("reset-free CAPTURE offered after edge %0d is taken on edge %0d and answers %s on edge %0d",
                     offer_edge, taken_edge, response_name(resp), answer_edge));
    $display("reset-free CAPTURE: offered after edge %0d, taken on edge %0d = C, answered %s on edge %0d = C+2",
             offer_edge, taken_edge, response_name(resp), answer_edge);
    command_edge = taken_edge;
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    capture_cycles = core_edge - command_edge;
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h2);
    keep_capture_image();
    $display("reset-free runs: update within %0d cycles, capture within %0d cycles", update_cycles, capture_cycles);

    // CAPTURE of antenna 5 for k = -4 to 4
    // The first core reset also drops the waiting swap.
    reg_write(REG_CAPTURE_SEL, 32'h5);
    for (int k = -4; k <= 4; k++) begin
      if (check_state != CHECK_RUN) start_traffic(FAMILY_HELD);
      expect_reg(REG_STATUS, STATUS_BUF_RUNNING, STATUS_BUF_RUNNING);
      capture_slot = out_index + LATENCY;
      if (table_writes_first_word(k) && capture_slot % HELD_SLOTS + 40 > HELD_SLOTS)
        fail($sformatf("k %0d: CAPTURE placed too close to a change of the held level", k));
      command_meets_reset(CMD_CAPTURE, k, resp, command_edge, answer_offset);
      release_after_command();
      axi_read(REG_P_LATCHED, value, first_resp);
      if (first_resp != RESP_OKAY || value != power[0])
        fail($sformatf("k %0d: first read after the core reset answers %s with %h, expected OKAY with %h", k, response_name(first_resp), value, power[0]));

      // Capture memories
      // A capture stopped before edge C+6 must leave word 0 as it was, so
      // the word must differ from what a write there would bring.
      first_sample = captured_input(5, capture_slot);
      if (k >= 0 && !table_writes_first_word(k) && (capture_image[0][0][0] == first_sample || capture_image[0][0][0] == 32'h0))
        fail($sformatf("k %0d: input word 0 holds %h, which a stopped CAPTURE could write unseen", k, capture_image[0][0][0]));
      effect = $sformatf("capture words 0 to %0d kept", CAPTURE_HEAD - 1);
      if (table_writes_first_word(k)) begin
        if (capture_image[0][0][0] == first_sample) fail($sformatf("k %0d: input word 0 already holds antenna 5's sample", k));
        for (int j = 0; j < 4; j++) capture_image[0][0][j] = first_sample;
        effect = $sformatf("input word 0 rewritten with antenna 5's samples, words 1 to %0d kept", CAPTURE_HEAD - 1);
      end
      compare_capture_image($sformatf("k %0d: CAPTURE", k), CAPTURE_HEAD);

      wait_edge(command_edge + capture_cycles + 200);
      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING | STATUS_CAPTURE_BUSY, 32'h0);
      reg_read(REG_IRQ_STATUS, value);
      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after a CAPTURE that met the core reset", k, value));
      if (irq) fail($sformatf("k %0d: irq high after a CAPTURE that met the core reset", k));
      $display("command_reset k %0d CAPTURE: %s on edge %s, %s, no CAPTURE_DONE, first access after the release %s",
               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
    end
    compare_capture_image("after the CAPTURE sweep", CAPTURE_WORDS);

    // The next CAPTURE runs to its end and raises CAPTURE_DONE.
    start_traffic(FAMILY_HELD);
    capture_slot = out_index + LATENCY;
    command_edge = core_edge;
    reg_write(REG_CMD, CMD_CAPTURE);
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
    done_cycles = core_edge - command_edge;
    if (done_cycles > capture_cycles + 100)
      fail($sformatf("CAPTURE after the sweep ends %0d cycles after its command, the reset-free one within %0d", done_cycles, capture_cycles));
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h2) fail($sformatf("IRQ_STATUS is %h after the CAPTURE that follows the sweep, expected 00000002", value));
    reg_write(REG_IRQ_STATUS, 32'h2);
    first_sample = captured_input(5, capture_slot);
    for (int side = 0; side < 2; side++) begin
      for (int j = 0; j < 4; j++) begin
        reg_read(capture_address(side, 0, j), value);
        if (value != first_sample)
          fail($sformatf("CAPTURE after the sweep: %s word 0 sample %0d is %h, expected antenna 5's %h", side == 1 ? "output" : "input", j, value, first_sample));
      end
    end
    $display("command_reset CAPTURE after the sweep: done within %0d cycles, CAPTURE_DONE, word 0 holds antenna 5's samples", done_cycles);
    assert_core_reset();
    drive_mode = DRIVE_IDLE;
    release_after_command();

    // UPDATE for k = -4 to 4, each after a cfg reset
    for (int k = -4; k <= 4; k++) begin
      assert_cfg_reset();
      wait_cycles(8);
      release_cfg_reset();
      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 0, 4));
      reg_write(REG_IRQ_ENABLE, 32'h1);
      for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, 32'h0);
      start_traffic(FAMILY_HELD);
      wait_index(320);
      expect_settled_powers(power);
      if (out_index + LATENCY + 40 > HELD_SLOTS) fail("UPDATE placed too close to the second held level");
      command_meets_reset(CMD_UPDATE, k, resp, command_edge, answer_offset);
      release_after_command();

      // First access after the release
      latched = table_latches(k);
      read_latched_powers(read_power, first_resp);
      for (int lane = 0; lane < LANES; lane++) expected_powers[lane] = latched ? power[lane] : 0;
      if (read_power != expected_powers)
        fail($sformatf("k %0d: P_LATCHED0..7 read %s after the UPDATE, expected %s", k, powers_text(read_power), powers_text(expected_powers)));

      wait_edge(command_edge + 2 * update_cycles + 100);
      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
      expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
      reg_read(REG_IRQ_STATUS, value);
      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after an UPDATE that met the core reset", k, value));
      if (irq) fail($sformatf("k %0d: irq high after an UPDATE that met the core reset", k));
      effect = latched ? $sformatf("lane powers latched (P_LATCHED0 %h)", 16'(power[0])) : "P_LATCHED zero";
      $display("command_reset k %0d UPDATE: %s on edge %s, %s, no UPDATE_DONE, first access after the release %s",
               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
    end

    update_over_latch(update_cycles);
    update_dropped_while_running(update_cycles);

    // UPDATE offered from S-2 to S+3
    // Cycle S is the first in which the slave no longer sees the core reset.
    // A write taken while the slave still sees the reset is answered SLVERR
    // at once. The one offered in S-1 is accepted in the last cycle that sees
    // the reset and may wait for the core side. It and every later one must
    // answer OKAY and end in UPDATE_DONE, and their update latches the power
    // averages, which restart from zero.
    for (int parity = 0; parity < 2; parity++) begin
      find_release_alignment(parity, last_seen_edge);
      if (last_seen_edge < 4) fail($sformatf("the slave stops seeing the core reset on edge R+%0d, before the sweep can start", last_seen_edge + 2));
      $display("release alignment, parity %0d: the slave sees the core reset up to edge R+%0d, cycle S starts on it", parity, last_seen_edge);
      for (int offset = -2; offset <= 3; offset++) begin
        for (int lane = 0; lane < LANES; lane++) reg_read(16'(REG_P_LATCHED + 4 * lane), kept_power[lane]);
        reset_and_release(parity);
        seen_edge = release_edge + last_seen_edge;
        offer_edge = seen_edge + 2 * offset;
        timed_command(CMD_UPDATE, offer_edge, resp, taken_edge, answer_edge);
        seen = taken_edge <= seen_edge;
        answer_offset = answer_edge - taken_edge;
        if (offset < 0 && taken_edge != offer_edge + take_delay)
          fail($sformatf("%s: UPDATE offered in the core reset is taken on edge %s, not at once", cycle_name(offset), release_name(taken_edge)));
        if (seen && (resp != RESP_SLVERR || answer_offset != 0))
          fail($sformatf("%s: UPDATE taken in the core reset answers %s on edge %s, expected SLVERR on edge C", cycle_name(offset),
                         response_name(resp), edge_name(answer_offset)));
        if (!seen && (resp != RESP_OKAY || answer_offset < 2))
          fail($sformatf("%s: UPDATE answers %s on edge %s, expected OKAY", cycle_name(offset), response_name(resp), edge_name(answer_offset)));
        if (offset >= 0 && answer_offset != 2)
          fail($sformatf("%s: UPDATE after the core reset answers on edge %s, expected C+2", cycle_name(offset), edge_name(answer_offset)));

        wait_edge(taken_edge + 2 * update_cycles + 100);
        expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
        expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
        reg_read(REG_IRQ_STATUS, value);
        if (value != (seen ? 32'h0 : 32'h1))
          fail($sformatf("%s: IRQ_STATUS is %h after the UPDATE, expected %h", cycle_name(offset), value, seen ? 32'h0 : 32'h1));
        if (irq != !seen) fail($sformatf("%s: irq is %b after the UPDATE", cycle_name(offset), irq));
        if (!seen) reg_write(REG_IRQ_STATUS, 32'h1);
        for (int lane = 0; lane < LANES; lane++) begin
          reg_read(16'(REG_P_LATCHED + 4 * lane), value);
          expected_power = seen ? kept_power[lane] : 0;
          if (value != expected_power)
            fail($sformatf("%s: P_LATCHED%0d reads %h after the UPDATE, expected %h", cycle_name(offset), lane, value, expected_power));
        end
        effect = seen ? "P_LATCHED kept, no UPDATE_DONE" : "P_LATCHED zero, UPDATE_DONE";
        $display("release sweep parity %0d %s UPDATE: offered after edge %s, taken on edge %s, %s on edge %s, %s", parity,
                 cycle_name(offset), release_name(offer_edge), release_name(taken_edge), response_name(resp), edge_name(answer_offset), effect);
      end
    end

    // The last update swapped in configuration 0, so the lanes return to
    // the identity set before samples flow.
    reset_and_release(0);

    // Samples flow again after the last reset.
    start_traffic(FAMILY_HELD);
    wait_index(64);
    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);
  endtask

  // CMD.BUF_RESTART THAT MEETS THE CORE RESET
  // The front end holds rx_valid low from each restart until BUF_ARMED, as
  // it must. Whether the reset drops the restart or stops it, the core reset
  // resets both sides of every buffer, so the lanes must come back as after
  // a core reset alone: every write side armed, no lane started or ready, no
  // buffer error, and every lane starting on the same sample once samples
  // flow again.
  int restart_edges [10] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 8};

  task automatic restart_meets_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] first_resp;
    int offer_edge;
    int taken_edge;
    int answer_edge;
    int command_edge;
    int answer_offset;
    int released_edge;
    int k;

    // Reset-free BUF_RESTART
    stop_traffic();
    to_drive_point();
    offer_edge = core_edge + 4;
    timed_command(CMD_BUF_RESTART, offer_edge, resp, taken_edge, answer_edge);
    take_delay = taken_edge - offer_edge;
    if (resp != RESP_OKAY || answer_edge != taken_edge + 2 || take_delay < 2 || take_delay % 2 != 0)
      fail($sformatf("reset-free BUF_RESTART offered after edge %0d is taken on edge %0d and answers %s on edge %0d",
                     offer_edge, taken_edge, response_name(resp), answer_edge));
    wait_cycles(LATENCY + 8);
    end_epoch();
    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);

    foreach (restart_edges[i]) begin
      k = restart_edges[i];
      set_schedule(FAMILY_DENSE);
      start_epoch();
      wait_index(64);
      expect_reg(REG_STATUS, STATUS_BUF_RUNNING | 32'h00FFFF00, STATUS_BUF_RUNNING | 32'h00FFFF00);
      stop_traffic();
      command_meets_reset(CMD_BUF_RESTART, k, resp, command_edge, answer_offset);
      release_after_command();
      released_edge = core_edge;

      // First access after the release, then the buffers once armed
      axi_read(REG_BUF_ERROR, value, first_resp);
      if (first_resp != RESP_OKAY || value != 32'h0)
        fail($sformatf("k %0d: BUF_ERROR read first after the core reset answers %s with %h, expected OKAY with zero", k, response_name(first_resp), value));
      wait_edge(released_edge + 16);
      reg_read(REG_STATUS, status);
      if (status != STATUS_BUF_ARMED)
        fail($sformatf("k %0d: STATUS reads %h sixteen cycles after a BUF_RESTART met the core reset, expected %h", k, status, STATUS_BUF_ARMED));
      reg_read(REG_BUF_ERROR, value);
      if (value != 32'h0) fail($sformatf("k %0d: BUF_ERROR reads %h after a BUF_RESTART met the core reset", k, value));
      reg_read(REG_IRQ_STATUS, value);
      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after a BUF_RESTART met the core reset", k, value));
      if (irq) fail($sformatf("k %0d: irq high after a BUF_RESTART met the core reset", k));
      $display("restart k %0d BUF_RESTART: %s on edge %s, STATUS %h after the release, BUF_ERROR zero, first access after the release %s",
               k, response_name(resp), edge_name(answer_offset), status, response_name(first_resp));
    end

    // Samples flow again on every lane.
    set_schedule(FAMILY_DENSE);
    start_epoch();
    wait_index(300);
    expect_reg(REG_STATUS, 32'h00FFFF1F, 32'h00FFFF18);
  endtask

  // RUN CONTROL
  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) period = period_arg;
    half = real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_workload();
      "drift": test_drift();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "power": test_power();
      "commands": test_commands();
      "memory": test_memory();
      "restart": test_restart();
      "weighting": test_weighting();
      "rounding": test_rounding();
      "errors": test_errors();
      "command_reset": test_command_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    if (failures == 0 && epoch_count == 0) fail("no samples were checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d failures", test_name, failures);
    $finish;
  end

  initial begin
    while (core_edge < watchdog_cycles) @(negedge core_clk);
    fail($sformatf("watchdog after %0d core_clk cycles", watchdog_cycles));
    $display("BENCH FAIL [%s] %0d failures", test_name, failures);
    $finish;
  end

endmodule
