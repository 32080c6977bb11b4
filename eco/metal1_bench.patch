--- a/tb/redwing_dpd_tb.sv
+++ b/tb/redwing_dpd_tb.sv
@@ -1724,6 +1724,7 @@
     set_schedule(FAMILY_DENSE);
     start_epoch();
     wait_index(300);
+    restart_meets_reset();
   endtask
 
   // WEIGHTED SETS OVER EVERY SEGMENT
@@ -1941,7 +1942,12 @@
   endfunction
 
   function automatic string command_name(input logic [31:0] command);
-    return command == CMD_UPDATE ? "UPDATE" : "CAPTURE";
+    case (command)
+      CMD_UPDATE: return "UPDATE";
+      CMD_CAPTURE: return "CAPTURE";
+      CMD_BUF_RESTART: return "BUF_RESTART";
+      default: return $sformatf("CMD %h", command);
+    endcase
   endfunction
 
   // Answer that the interface table gives for edge C+k
@@ -1953,10 +1959,10 @@
     return k <= -4 ? 0 : 2;
   endfunction
 
-  // An UPDATE dropped at k = -1 still loads the trigger's latch registers,
-  // because they have no reset.
+  // Only a taken UPDATE loads the trigger's latch registers. Release 2.0
+  // also loaded them at k = -1.
   function automatic bit table_latches(input int k);
-    return k >= -1;
+    return k >= 0;
   endfunction
 
   // A taken CAPTURE writes input word 0 on edge C+6, so a reset at k = 3 or
@@ -2014,6 +2020,24 @@
     for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, power[lane]);
   endtask
 
+  function automatic string powers_text(input int power [LANES]);
+    string text = "";
+    for (int lane = 0; lane < LANES; lane++) text = {text, lane == 0 ? "" : " ", $sformatf("%h", 16'(power[lane]))};
+    return text;
+  endfunction
+
+  // All eight P_LATCHED registers, with the answer of the first read
+  task automatic read_latched_powers(output int power [LANES], output logic [1:0] first_resp);
+    logic [31:0] value;
+    logic [1:0] resp;
+    for (int lane = 0; lane < LANES; lane++) begin
+      axi_read(16'(REG_P_LATCHED + 4 * lane), value, resp);
+      if (lane == 0) first_resp = resp;
+      if (resp != RESP_OKAY) fail($sformatf("read of P_LATCHED%0d answers %s", lane, response_name(resp)));
+      power[lane] = int'(value);
+    end
+  endtask
+
   // CAPTURE MEMORY IMAGE
   // Both capture memories as the commands below must leave them
   localparam int CAPTURE_WORDS = 256;
@@ -2120,6 +2144,94 @@
     if (last_seen_edge < 0 || first_clear_edge < 0) fail("no STATUS read shows the slave stop seeing the core reset");
   endtask
 
+  // UPDATE AT K = -1 OVER AN EARLIER LATCH
+  // A taken UPDATE of configuration W at the flat levels loads P_LATCHED
+  // with them. After a core reset the lanes hold their first held levels,
+  // which differ from the flat ones on every lane, and an UPDATE of
+  // configuration A with another reference meets the reset at k = -1. It
+  // must leave P_LATCHED at the flat levels, and the next taken UPDATE must
+  // weight configuration W with its own reference and trigger powers (set
+  // W2), neither with A nor with the reference of the first update (set W).
+  task automatic update_over_latch(input int update_cycles);
+    logic [31:0] value;
+    logic [1:0] resp;
+    logic [1:0] first_resp;
+    int config_w;
+    int config_a;
+    int flat [LANES];
+    int held [LANES];
+    int read_power [LANES];
+    int command_edge;
+    int answer_offset;
+    config_w = int'(info[46]);
+    config_a = int'(info[44]);
+    for (int lane = 0; lane < LANES; lane++) begin
+      flat[lane] = int'(info[32 + lane]);
+      held[lane] = envelope_of(HELD_SAMPLES[0][lane]);
+      if (held[lane] == flat[lane]) fail($sformatf("lane %0d has the same held and flat level %h, so a latch there goes unseen", lane, held[lane]));
+    end
+    load_config(config_w);
+    load_thresholds(0);
+    reg_write(16'(REG_P_REF + 4 * config_w), info[41]);
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_w, 4));
+
+    // Taken UPDATE at the flat levels
+    start_traffic(FAMILY_FLAT);
+    wait_index(320);
+    expect_settled_powers(flat);
+    reg_write(REG_CMD, CMD_UPDATE);
+    expect_switch(SET_W);
+    take_interrupt(32'h1, 2000);
+    wait_cycles(32);
+    settle_switch();
+    read_latched_powers(read_power, first_resp);
+    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after the taken UPDATE, expected %s", powers_text(read_power), powers_text(flat)));
+
+    // Dropped UPDATE at the held levels
+    assert_core_reset();
+    drive_mode = DRIVE_IDLE;
+    release_after_command();
+    read_latched_powers(read_power, first_resp);
+    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after a core reset, expected %s as before it", powers_text(read_power), powers_text(flat)));
+    reg_write(16'(REG_P_REF + 4 * config_a), 32'h7FFF);
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_a, 4));
+    start_traffic(FAMILY_HELD);
+    wait_index(320);
+    expect_settled_powers(held);
+    if (out_index + LATENCY + 40 > HELD_SLOTS) fail("UPDATE placed too close to the second held level");
+    command_meets_reset(CMD_UPDATE, -1, resp, command_edge, answer_offset);
+    release_after_command();
+    read_latched_powers(read_power, first_resp);
+    if (read_power != flat)
+      fail($sformatf("k -1 over an earlier latch: P_LATCHED0..7 read %s after the UPDATE, expected %s as before it", powers_text(read_power), powers_text(flat)));
+    wait_edge(command_edge + 2 * update_cycles + 100);
+    expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
+    reg_read(REG_IRQ_STATUS, value);
+    if (value != 32'h0) fail($sformatf("k -1 over an earlier latch: IRQ_STATUS is %h after the UPDATE", value));
+    $display("command_reset k -1 UPDATE over an earlier latch: %s on edge %s, P_LATCHED0..7 %s, first access after the release %s",
+             response_name(resp), edge_name(answer_offset), powers_text(read_power), response_name(first_resp));
+
+    // Next taken UPDATE
+    reg_write(16'(REG_P_REF + 4 * config_w), info[42]);
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, config_w, 4));
+    start_traffic(FAMILY_FLAT);
+    wait_index(320);
+    expect_settled_powers(flat);
+    reg_write(REG_CMD, CMD_UPDATE);
+    expect_switch(SET_W2);
+    take_interrupt(32'h1, 2000);
+    wait_cycles(32);
+    settle_switch();
+    read_latched_powers(read_power, first_resp);
+    if (read_power != flat) fail($sformatf("P_LATCHED0..7 read %s after the next taken UPDATE, expected %s", powers_text(read_power), powers_text(flat)));
+    $display("command_reset next taken UPDATE: set W2 from configuration %0d, P_REF %0d and P_LATCHED0..7 %s", config_w, info[42], powers_text(read_power));
+
+    assert_core_reset();
+    drive_mode = DRIVE_IDLE;
+    release_after_command();
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 0, 4));
+  endtask
+
   // Each UPDATE follows a cfg reset, so P_LATCHED reads zero until it is
   // loaded, and meets settled held levels, so one that loads it loads exactly
   // the lane envelopes. A CAPTURE that writes meets one held level, so its
@@ -2129,7 +2241,6 @@
     logic [31:0] first_sample;
     logic [1:0] resp;
     logic [1:0] first_resp;
-    logic [1:0] read_resp;
     int power [LANES];
     int offer_edge;
     int taken_edge;
@@ -2138,18 +2249,21 @@
     int answer_offset;
     int update_cycles;
     int capture_cycles;
+    int done_cycles;
     int capture_slot;
     int expected_power;
     int last_seen_edge;
     int seen_edge;
     int kept_power [LANES];
+    int read_power [LANES];
+    int expected_powers [LANES];
     bit seen;
     bit latched;
     string effect;
 
     // Both capture memories are read whole twice, at about twelve core_clk
     // cycles a sample.
-    watchdog_cycles = 100000;
+    watchdog_cycles = 120000;
     set_phases(0.05, 0.3, 0.5, 0.95);
     power_on();
     for (int lane = 0; lane < LANES; lane++) power[lane] = envelope_of(HELD_SAMPLES[0][lane]);
@@ -2209,9 +2323,13 @@
         fail($sformatf("k %0d: first read after the core reset answers %s with %h, expected OKAY with %h", k, response_name(first_resp), value, power[0]));
 
       // Capture memories
+      // A capture stopped before edge C+6 must leave word 0 as it was, so
+      // the word must differ from what a write there would bring.
+      first_sample = captured_input(5, capture_slot);
+      if (k >= 0 && !table_writes_first_word(k) && (capture_image[0][0][0] == first_sample || capture_image[0][0][0] == 32'h0))
+        fail($sformatf("k %0d: input word 0 holds %h, which a stopped CAPTURE could write unseen", k, capture_image[0][0][0]));
       effect = $sformatf("capture words 0 to %0d kept", CAPTURE_HEAD - 1);
       if (table_writes_first_word(k)) begin
-        first_sample = captured_input(5, capture_slot);
         if (capture_image[0][0][0] == first_sample) fail($sformatf("k %0d: input word 0 already holds antenna 5's sample", k));
         for (int j = 0; j < 4; j++) capture_image[0][0][j] = first_sample;
         effect = $sformatf("input word 0 rewritten with antenna 5's samples, words 1 to %0d kept", CAPTURE_HEAD - 1);
@@ -2228,6 +2346,31 @@
     end
     compare_capture_image("after the CAPTURE sweep", CAPTURE_WORDS);
 
+    // The next CAPTURE runs to its end and raises CAPTURE_DONE.
+    start_traffic(FAMILY_HELD);
+    capture_slot = out_index + LATENCY;
+    command_edge = core_edge;
+    reg_write(REG_CMD, CMD_CAPTURE);
+    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
+    done_cycles = core_edge - command_edge;
+    if (done_cycles > capture_cycles + 100)
+      fail($sformatf("CAPTURE after the sweep ends %0d cycles after its command, the reset-free one within %0d", done_cycles, capture_cycles));
+    reg_read(REG_IRQ_STATUS, value);
+    if (value != 32'h2) fail($sformatf("IRQ_STATUS is %h after the CAPTURE that follows the sweep, expected 00000002", value));
+    reg_write(REG_IRQ_STATUS, 32'h2);
+    first_sample = captured_input(5, capture_slot);
+    for (int side = 0; side < 2; side++) begin
+      for (int j = 0; j < 4; j++) begin
+        reg_read(capture_address(side, 0, j), value);
+        if (value != first_sample)
+          fail($sformatf("CAPTURE after the sweep: %s word 0 sample %0d is %h, expected antenna 5's %h", side == 1 ? "output" : "input", j, value, first_sample));
+      end
+    end
+    $display("command_reset CAPTURE after the sweep: done within %0d cycles, CAPTURE_DONE, word 0 holds antenna 5's samples", done_cycles);
+    assert_core_reset();
+    drive_mode = DRIVE_IDLE;
+    release_after_command();
+
     // UPDATE for k = -4 to 4, each after a cfg reset
     for (int k = -4; k <= 4; k++) begin
       assert_cfg_reset();
@@ -2245,15 +2388,10 @@
 
       // First access after the release
       latched = table_latches(k);
-      for (int lane = 0; lane < LANES; lane++) begin
-        axi_read(16'(REG_P_LATCHED + 4 * lane), value, read_resp);
-        if (lane == 0) first_resp = read_resp;
-        if (read_resp != RESP_OKAY) fail($sformatf("k %0d: read of P_LATCHED%0d after the core reset answers %s", k, lane, response_name(read_resp)));
-        expected_power = latched ? power[lane] : 0;
-        if (value != expected_power)
-          fail($sformatf("k %0d: P_LATCHED%0d reads %h after the UPDATE, expected %s %h", k, lane, value,
-                         latched ? "the lane power" : "zero", expected_power));
-      end
+      read_latched_powers(read_power, first_resp);
+      for (int lane = 0; lane < LANES; lane++) expected_powers[lane] = latched ? power[lane] : 0;
+      if (read_power != expected_powers)
+        fail($sformatf("k %0d: P_LATCHED0..7 read %s after the UPDATE, expected %s", k, powers_text(read_power), powers_text(expected_powers)));
 
       wait_edge(command_edge + 2 * update_cycles + 100);
       expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
@@ -2266,6 +2404,8 @@
                k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
     end
 
+    update_over_latch(update_cycles);
+
     // UPDATE offered from S-2 to S+3
     // Cycle S is the first in which the slave no longer sees the core reset.
     // A write taken while the slave still sees the reset is answered SLVERR
@@ -2325,6 +2465,76 @@
     expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);
   endtask
 
+  // CMD.BUF_RESTART THAT MEETS THE CORE RESET
+  // The front end holds rx_valid low from each restart until BUF_ARMED, as
+  // it must. Whether the reset drops the restart or stops it, the core reset
+  // resets both sides of every buffer, so the lanes must come back as after
+  // a core reset alone: every write side armed, no lane started or ready, no
+  // buffer error, and every lane starting on the same sample once samples
+  // flow again.
+  int restart_edges [10] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 8};
+
+  task automatic restart_meets_reset();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [1:0] resp;
+    logic [1:0] first_resp;
+    int offer_edge;
+    int taken_edge;
+    int answer_edge;
+    int command_edge;
+    int answer_offset;
+    int released_edge;
+    int k;
+
+    // Reset-free BUF_RESTART
+    stop_traffic();
+    to_drive_point();
+    offer_edge = core_edge + 4;
+    timed_command(CMD_BUF_RESTART, offer_edge, resp, taken_edge, answer_edge);
+    take_delay = taken_edge - offer_edge;
+    if (resp != RESP_OKAY || answer_edge != taken_edge + 2 || take_delay < 2 || take_delay % 2 != 0)
+      fail($sformatf("reset-free BUF_RESTART offered after edge %0d is taken on edge %0d and answers %s on edge %0d",
+                     offer_edge, taken_edge, response_name(resp), answer_edge));
+    wait_cycles(LATENCY + 8);
+    end_epoch();
+    wait_status(STATUS_BUF_ARMED, STATUS_BUF_ARMED, 40);
+
+    foreach (restart_edges[i]) begin
+      k = restart_edges[i];
+      set_schedule(FAMILY_DENSE);
+      start_epoch();
+      wait_index(64);
+      expect_reg(REG_STATUS, STATUS_BUF_RUNNING | 32'h00FFFF00, STATUS_BUF_RUNNING | 32'h00FFFF00);
+      stop_traffic();
+      command_meets_reset(CMD_BUF_RESTART, k, resp, command_edge, answer_offset);
+      release_after_command();
+      released_edge = core_edge;
+
+      // First access after the release, then the buffers once armed
+      axi_read(REG_BUF_ERROR, value, first_resp);
+      if (first_resp != RESP_OKAY || value != 32'h0)
+        fail($sformatf("k %0d: BUF_ERROR read first after the core reset answers %s with %h, expected OKAY with zero", k, response_name(first_resp), value));
+      wait_edge(released_edge + 16);
+      reg_read(REG_STATUS, status);
+      if (status != STATUS_BUF_ARMED)
+        fail($sformatf("k %0d: STATUS reads %h sixteen cycles after a BUF_RESTART met the core reset, expected %h", k, status, STATUS_BUF_ARMED));
+      reg_read(REG_BUF_ERROR, value);
+      if (value != 32'h0) fail($sformatf("k %0d: BUF_ERROR reads %h after a BUF_RESTART met the core reset", k, value));
+      reg_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after a BUF_RESTART met the core reset", k, value));
+      if (irq) fail($sformatf("k %0d: irq high after a BUF_RESTART met the core reset", k));
+      $display("restart k %0d BUF_RESTART: %s on edge %s, STATUS %h after the release, BUF_ERROR zero, first access after the release %s",
+               k, response_name(resp), edge_name(answer_offset), status, response_name(first_resp));
+    end
+
+    // Samples flow again on every lane.
+    set_schedule(FAMILY_DENSE);
+    start_epoch();
+    wait_index(300);
+    expect_reg(REG_STATUS, 32'h00FFFF1F, 32'h00FFFF18);
+  endtask
+
   // RUN CONTROL
   initial begin
     real period_arg;
