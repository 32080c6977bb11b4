--- a/tb/redwing_dpd_tb.sv
+++ b/tb/redwing_dpd_tb.sv
@@ -1905,6 +1905,426 @@
     walk_fill();
   endtask
 
+  // WATCHDOG
+  int watchdog_cycles = 40000;
+
+  // CMD WRITES THAT MEET THE CORE RESET
+  // Edge C starts the command's pulse, and a command passed to the core side
+  // is answered one cfg_clk cycle later, on C+2. The reset-free write must be
+  // answered two edges after the edge that takes it, so C is that edge for
+  // every k.
+  int write_address_edge = -1;
+  int write_data_edge = -1;
+  int write_answer_edge = -1;
+  int take_delay = 2;
+  int read_address_edge = -1;
+
+  always @(negedge core_clk) begin
+    if (!cfg_clk && s_axi_awvalid && s_axi_awready) write_address_edge = core_edge + 1;
+    if (!cfg_clk && s_axi_wvalid && s_axi_wready) write_data_edge = core_edge + 1;
+    if (s_axi_bvalid && s_axi_bready && write_answer_edge < 0) write_answer_edge = core_edge;
+    if (!cfg_clk && s_axi_arvalid && s_axi_arready) read_address_edge = core_edge + 1;
+  end
+
+  function automatic string response_name(input logic [1:0] resp);
+    case (resp)
+      RESP_OKAY: return "OKAY";
+      RESP_SLVERR: return "SLVERR";
+      RESP_ABORTED: return "no answer";
+      default: return $sformatf("response %0d", resp);
+    endcase
+  endfunction
+
+  function automatic string edge_name(input int offset);
+    if (offset == 0) return "C";
+    return $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  function automatic string command_name(input logic [31:0] command);
+    return command == CMD_UPDATE ? "UPDATE" : "CAPTURE";
+  endfunction
+
+  // Answer that the interface table gives for edge C+k
+  function automatic logic [1:0] table_response(input int k);
+    return k >= 0 ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
+  function automatic int table_answer_offset(input int k);
+    return k <= -4 ? 0 : 2;
+  endfunction
+
+  // An UPDATE dropped at k = -1 still loads the trigger's latch registers,
+  // because they have no reset.
+  function automatic bit table_latches(input int k);
+    return k >= -1;
+  endfunction
+
+  // A taken CAPTURE writes input word 0 on edge C+6, so a reset at k = 3 or
+  // earlier stops it first.
+  function automatic bit table_writes_first_word(input int k);
+    return k >= 4;
+  endfunction
+
+  task automatic timed_command(input logic [31:0] command, input int offer_edge, output logic [1:0] resp,
+                               output int taken_edge, output int answer_edge);
+    wait_edge(offer_edge);
+    if (core_edge != offer_edge || !cfg_clk) fail($sformatf("CMD write for edge %0d offered after edge %0d", offer_edge, core_edge));
+    write_address_edge = -1;
+    write_data_edge = -1;
+    write_answer_edge = -1;
+    axi_now = 1'b1;
+    axi_write(REG_CMD, command, 4'hF, resp);
+    taken_edge = write_address_edge > write_data_edge ? write_address_edge : write_data_edge;
+    answer_edge = write_answer_edge;
+  endtask
+
+  // One command with core_rst_n falling just before edge C+k
+  task automatic command_meets_reset(input logic [31:0] command, input int k, output logic [1:0] resp,
+                                     output int command_edge, output int answer_offset);
+    int offer_edge;
+    int taken_edge;
+    int answer_edge;
+    to_drive_point();
+    offer_edge = core_edge + 8;
+    command_edge = offer_edge + take_delay;
+    fork
+      timed_command(command, offer_edge, resp, taken_edge, answer_edge);
+      begin
+        wait_edge(command_edge + k - 2);
+        assert_core_reset();
+        drive_mode = DRIVE_IDLE;
+      end
+    join
+    if (reset_edge + 1 != command_edge + k)
+      fail($sformatf("k %0d: first core_clk edge after core_rst_n falls is %s", k, edge_name(reset_edge + 1 - command_edge)));
+    if (taken_edge != command_edge)
+      fail($sformatf("k %0d: %s write taken on edge %s, not on C as in the reset-free write", k, command_name(command), edge_name(taken_edge - command_edge)));
+    answer_offset = answer_edge - command_edge;
+    if (resp != table_response(k) || answer_offset != table_answer_offset(k))
+      fail($sformatf("k %0d: %s answers %s on edge %s, expected %s on edge %s", k, command_name(command), response_name(resp),
+                     edge_name(answer_offset), response_name(table_response(k)), edge_name(table_answer_offset(k))));
+  endtask
+
+  task automatic release_after_command();
+    wait_edge(reset_edge + DATA_RESET_EDGES + 8);
+    release_core_reset();
+  endtask
+
+  task automatic expect_settled_powers(input int power [LANES]);
+    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_POWER_AVG + 4 * lane), 32'hFFFFFFFF, power[lane]);
+  endtask
+
+  // CAPTURE MEMORY IMAGE
+  // Both capture memories as the commands below must leave them
+  localparam int CAPTURE_WORDS = 256;
+  localparam int CAPTURE_HEAD = 4;
+  logic [31:0] capture_image [2][CAPTURE_WORDS][4];
+
+  function automatic logic [15:0] capture_address(input int side, input int word, input int j);
+    return 16'((side == 1 ? CAPTURE_OUT : CAPTURE_IN) + 16 * word + 4 * j);
+  endfunction
+
+  task automatic keep_capture_image();
+    for (int side = 0; side < 2; side++)
+      for (int word = 0; word < CAPTURE_WORDS; word++)
+        for (int j = 0; j < 4; j++)
+          reg_read(capture_address(side, word, j), capture_image[side][word][j]);
+  endtask
+
+  // Words 0 to words - 1 of both memories against the image
+  task automatic compare_capture_image(input string when, input int words);
+    logic [31:0] value [4];
+    bit changed;
+    string side_name;
+    for (int side = 0; side < 2; side++) begin
+      side_name = side == 1 ? "output" : "input";
+      for (int word = 0; word < words; word++) begin
+        changed = 1'b0;
+        for (int j = 0; j < 4; j++) begin
+          reg_read(capture_address(side, word, j), value[j]);
+          if (value[j] != capture_image[side][word][j]) changed = 1'b1;
+        end
+        if (changed)
+          fail($sformatf("%s: %s capture word %0d is %h %h %h %h, expected %h %h %h %h", when,
+                         side_name, word, value[0], value[1], value[2], value[3],
+                         capture_image[side][word][0], capture_image[side][word][1],
+                         capture_image[side][word][2], capture_image[side][word][3]));
+      end
+    end
+  endtask
+
+  // UPDATE AROUND THE RELEASE OF THE CORE RESET
+  // Edge R is the cfg_clk edge before core_rst_n rises. The core side locks
+  // to cfg_clk again after the release, so R is placed on either parity of
+  // the cfg_clk cycles counted from the last cfg reset.
+  int release_edge = -1;
+  int cfg_release_edge = 0;
+
+  always @(posedge cfg_rst_n) cfg_release_edge = core_edge;
+
+  task automatic reset_and_release(input int parity);
+    assert_core_reset();
+    wait_cycles(8 + LATENCY + 8);
+    to_drive_point();
+    if (((core_edge + 2 - cfg_release_edge) / 2) % 2 != parity) to_drive_point();
+    release_core_reset();
+    release_edge = core_edge;
+  endtask
+
+  function automatic string release_name(input int edge_number);
+    return $sformatf("R+%0d", edge_number - release_edge);
+  endfunction
+
+  function automatic string cycle_name(input int offset);
+    if (offset == 0) return "S";
+    return $sformatf("S%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  task automatic timed_status_read(input int offer_edge, output logic [31:0] value, output logic [1:0] resp,
+                                   output int taken_edge);
+    wait_edge(offer_edge);
+    if (core_edge != offer_edge || !cfg_clk) fail($sformatf("STATUS read for edge %0d offered after edge %0d", offer_edge, core_edge));
+    read_address_edge = -1;
+    axi_now = 1'b1;
+    axi_read(REG_STATUS, value, resp);
+    taken_edge = read_address_edge;
+  endtask
+
+  // Each STATUS read shows what the slave sees on the edge that takes it.
+  // Returns the last such edge that still shows the core reset, from R.
+  task automatic find_release_alignment(input int parity, output int last_seen_edge);
+    logic [31:0] value;
+    logic [1:0] resp;
+    int offer_edge;
+    int taken_edge;
+    int first_clear_edge = -1;
+    last_seen_edge = -1;
+    for (int delay = 0; delay <= 4; delay++) begin
+      reset_and_release(parity);
+      offer_edge = release_edge + 2 * delay;
+      timed_status_read(offer_edge, value, resp, taken_edge);
+      if (resp != RESP_OKAY) fail($sformatf("STATUS read offered after edge %s answers %s", release_name(offer_edge), response_name(resp)));
+      if (value[5]) begin
+        if (value != 32'h20) fail($sformatf("STATUS reads %h on edge %s, expected 0x20 while the slave sees the core reset", value, release_name(taken_edge)));
+        if (first_clear_edge >= 0)
+          fail($sformatf("STATUS shows the core reset on edge %s after it was clear on edge %s", release_name(taken_edge), release_name(first_clear_edge)));
+        if (taken_edge != offer_edge + take_delay)
+          fail($sformatf("STATUS read offered after edge %s in the core reset is taken on edge %s", release_name(offer_edge), release_name(taken_edge)));
+        last_seen_edge = taken_edge - release_edge;
+      end else if (first_clear_edge < 0) begin
+        first_clear_edge = taken_edge;
+      end
+      $display("release alignment, parity %0d: STATUS read offered after edge %s, taken on edge %s, reads %h",
+               parity, release_name(offer_edge), release_name(taken_edge), value);
+    end
+    if (last_seen_edge < 0 || first_clear_edge < 0) fail("no STATUS read shows the slave stop seeing the core reset");
+  endtask
+
+  // Each UPDATE follows a cfg reset, so P_LATCHED reads zero until it is
+  // loaded, and meets settled held levels, so one that loads it loads exactly
+  // the lane envelopes. A CAPTURE that writes meets one held level, so its
+  // first input word holds one sample of antenna 5 four times.
+  task automatic test_command_reset();
+    logic [31:0] value;
+    logic [31:0] first_sample;
+    logic [1:0] resp;
+    logic [1:0] first_resp;
+    logic [1:0] read_resp;
+    int power [LANES];
+    int offer_edge;
+    int taken_edge;
+    int answer_edge;
+    int command_edge;
+    int answer_offset;
+    int update_cycles;
+    int capture_cycles;
+    int capture_slot;
+    int expected_power;
+    int last_seen_edge;
+    int seen_edge;
+    int kept_power [LANES];
+    bit seen;
+    bit latched;
+    string effect;
+
+    // Both capture memories are read whole twice, at about twelve core_clk
+    // cycles a sample.
+    watchdog_cycles = 100000;
+    set_phases(0.05, 0.3, 0.5, 0.95);
+    power_on();
+    for (int lane = 0; lane < LANES; lane++) power[lane] = envelope_of(HELD_SAMPLES[0][lane]);
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 0, 4));
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    reg_write(REG_CAPTURE_SEL, 32'h3);
+    start_traffic(FAMILY_HELD);
+    wait_index(320);
+    expect_settled_powers(power);
+
+    // Reset-free UPDATE, swap left waiting
+    to_drive_point();
+    offer_edge = core_edge + 4;
+    timed_command(CMD_UPDATE, offer_edge, resp, taken_edge, answer_edge);
+    take_delay = taken_edge - offer_edge;
+    command_edge = answer_edge - 2;
+    if (resp != RESP_OKAY) fail($sformatf("reset-free UPDATE answers %s", response_name(resp)));
+    if (command_edge != taken_edge)
+      fail($sformatf("reset-free UPDATE taken on edge %0d and answered on edge %0d, not one cfg_clk cycle later", taken_edge, answer_edge));
+    if (take_delay < 2 || take_delay % 2 != 0) fail($sformatf("reset-free UPDATE taken %0d edges after it is offered", take_delay));
+    $display("reset-free UPDATE: offered after edge %0d, taken on edge %0d = C, answered %s on edge %0d = C+2",
+             offer_edge, taken_edge, response_name(resp), answer_edge);
+    wait_status(STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, STATUS_SWAP_PENDING, 200);
+    update_cycles = core_edge - command_edge;
+    for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, power[lane]);
+
+    // Reset-free CAPTURE of antenna 3
+    to_drive_point();
+    offer_edge = core_edge + 4;
+    timed_command(CMD_CAPTURE, offer_edge, resp, taken_edge, answer_edge);
+    if (resp != RESP_OKAY || taken_edge != offer_edge + take_delay || answer_edge != taken_edge + 2)
+      fail($sformatf("reset-free CAPTURE offered after edge %0d is taken on edge %0d and answers %s on edge %0d",
+                     offer_edge, taken_edge, response_name(resp), answer_edge));
+    $display("reset-free CAPTURE: offered after edge %0d, taken on edge %0d = C, answered %s on edge %0d = C+2",
+             offer_edge, taken_edge, response_name(resp), answer_edge);
+    command_edge = taken_edge;
+    wait_status(STATUS_CAPTURE_BUSY, 32'h0, 400);
+    capture_cycles = core_edge - command_edge;
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2);
+    reg_write(REG_IRQ_STATUS, 32'h2);
+    keep_capture_image();
+    $display("reset-free runs: update within %0d cycles, capture within %0d cycles", update_cycles, capture_cycles);
+
+    // CAPTURE of antenna 5 for k = -4 to 4
+    // The first core reset also drops the waiting swap.
+    reg_write(REG_CAPTURE_SEL, 32'h5);
+    for (int k = -4; k <= 4; k++) begin
+      if (check_state != CHECK_RUN) start_traffic(FAMILY_HELD);
+      expect_reg(REG_STATUS, STATUS_BUF_RUNNING, STATUS_BUF_RUNNING);
+      capture_slot = out_index + LATENCY;
+      if (table_writes_first_word(k) && capture_slot % HELD_SLOTS + 40 > HELD_SLOTS)
+        fail($sformatf("k %0d: CAPTURE placed too close to a change of the held level", k));
+      command_meets_reset(CMD_CAPTURE, k, resp, command_edge, answer_offset);
+      release_after_command();
+      axi_read(REG_P_LATCHED, value, first_resp);
+      if (first_resp != RESP_OKAY || value != power[0])
+        fail($sformatf("k %0d: first read after the core reset answers %s with %h, expected OKAY with %h", k, response_name(first_resp), value, power[0]));
+
+      // Capture memories
+      effect = $sformatf("capture words 0 to %0d kept", CAPTURE_HEAD - 1);
+      if (table_writes_first_word(k)) begin
+        first_sample = captured_input(5, capture_slot);
+        if (capture_image[0][0][0] == first_sample) fail($sformatf("k %0d: input word 0 already holds antenna 5's sample", k));
+        for (int j = 0; j < 4; j++) capture_image[0][0][j] = first_sample;
+        effect = $sformatf("input word 0 rewritten with antenna 5's samples, words 1 to %0d kept", CAPTURE_HEAD - 1);
+      end
+      compare_capture_image($sformatf("k %0d: CAPTURE", k), CAPTURE_HEAD);
+
+      wait_edge(command_edge + capture_cycles + 200);
+      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING | STATUS_CAPTURE_BUSY, 32'h0);
+      reg_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after a CAPTURE that met the core reset", k, value));
+      if (irq) fail($sformatf("k %0d: irq high after a CAPTURE that met the core reset", k));
+      $display("command_reset k %0d CAPTURE: %s on edge %s, %s, no CAPTURE_DONE, first access after the release %s",
+               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
+    end
+    compare_capture_image("after the CAPTURE sweep", CAPTURE_WORDS);
+
+    // UPDATE for k = -4 to 4, each after a cfg reset
+    for (int k = -4; k <= 4; k++) begin
+      assert_cfg_reset();
+      wait_cycles(8);
+      release_cfg_reset();
+      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 0, 4));
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      for (int lane = 0; lane < LANES; lane++) expect_reg(16'(REG_P_LATCHED + 4 * lane), 32'hFFFFFFFF, 32'h0);
+      start_traffic(FAMILY_HELD);
+      wait_index(320);
+      expect_settled_powers(power);
+      if (out_index + LATENCY + 40 > HELD_SLOTS) fail("UPDATE placed too close to the second held level");
+      command_meets_reset(CMD_UPDATE, k, resp, command_edge, answer_offset);
+      release_after_command();
+
+      // First access after the release
+      latched = table_latches(k);
+      for (int lane = 0; lane < LANES; lane++) begin
+        axi_read(16'(REG_P_LATCHED + 4 * lane), value, read_resp);
+        if (lane == 0) first_resp = read_resp;
+        if (read_resp != RESP_OKAY) fail($sformatf("k %0d: read of P_LATCHED%0d after the core reset answers %s", k, lane, response_name(read_resp)));
+        expected_power = latched ? power[lane] : 0;
+        if (value != expected_power)
+          fail($sformatf("k %0d: P_LATCHED%0d reads %h after the UPDATE, expected %s %h", k, lane, value,
+                         latched ? "the lane power" : "zero", expected_power));
+      end
+
+      wait_edge(command_edge + 2 * update_cycles + 100);
+      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
+      expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
+      reg_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after an UPDATE that met the core reset", k, value));
+      if (irq) fail($sformatf("k %0d: irq high after an UPDATE that met the core reset", k));
+      effect = latched ? $sformatf("lane powers latched (P_LATCHED0 %h)", 16'(power[0])) : "P_LATCHED zero";
+      $display("command_reset k %0d UPDATE: %s on edge %s, %s, no UPDATE_DONE, first access after the release %s",
+               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
+    end
+
+    // UPDATE offered from S-2 to S+3
+    // Cycle S is the first in which the slave no longer sees the core reset.
+    // A write taken while the slave still sees the reset is answered SLVERR
+    // at once. The one offered in S-1 is accepted in the last cycle that sees
+    // the reset and may wait for the core side. It and every later one must
+    // answer OKAY and end in UPDATE_DONE, and their update latches the power
+    // averages, which restart from zero.
+    for (int parity = 0; parity < 2; parity++) begin
+      find_release_alignment(parity, last_seen_edge);
+      if (last_seen_edge < 4) fail($sformatf("the slave stops seeing the core reset on edge R+%0d, before the sweep can start", last_seen_edge + 2));
+      $display("release alignment, parity %0d: the slave sees the core reset up to edge R+%0d, cycle S starts on it", parity, last_seen_edge);
+      for (int offset = -2; offset <= 3; offset++) begin
+        for (int lane = 0; lane < LANES; lane++) reg_read(16'(REG_P_LATCHED + 4 * lane), kept_power[lane]);
+        reset_and_release(parity);
+        seen_edge = release_edge + last_seen_edge;
+        offer_edge = seen_edge + 2 * offset;
+        timed_command(CMD_UPDATE, offer_edge, resp, taken_edge, answer_edge);
+        seen = taken_edge <= seen_edge;
+        answer_offset = answer_edge - taken_edge;
+        if (offset < 0 && taken_edge != offer_edge + take_delay)
+          fail($sformatf("%s: UPDATE offered in the core reset is taken on edge %s, not at once", cycle_name(offset), release_name(taken_edge)));
+        if (seen && (resp != RESP_SLVERR || answer_offset != 0))
+          fail($sformatf("%s: UPDATE taken in the core reset answers %s on edge %s, expected SLVERR on edge C", cycle_name(offset),
+                         response_name(resp), edge_name(answer_offset)));
+        if (!seen && (resp != RESP_OKAY || answer_offset < 2))
+          fail($sformatf("%s: UPDATE answers %s on edge %s, expected OKAY", cycle_name(offset), response_name(resp), edge_name(answer_offset)));
+        if (offset >= 0 && answer_offset != 2)
+          fail($sformatf("%s: UPDATE after the core reset answers on edge %s, expected C+2", cycle_name(offset), edge_name(answer_offset)));
+
+        wait_edge(taken_edge + 2 * update_cycles + 100);
+        expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
+        expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
+        reg_read(REG_IRQ_STATUS, value);
+        if (value != (seen ? 32'h0 : 32'h1))
+          fail($sformatf("%s: IRQ_STATUS is %h after the UPDATE, expected %h", cycle_name(offset), value, seen ? 32'h0 : 32'h1));
+        if (irq != !seen) fail($sformatf("%s: irq is %b after the UPDATE", cycle_name(offset), irq));
+        if (!seen) reg_write(REG_IRQ_STATUS, 32'h1);
+        for (int lane = 0; lane < LANES; lane++) begin
+          reg_read(16'(REG_P_LATCHED + 4 * lane), value);
+          expected_power = seen ? kept_power[lane] : 0;
+          if (value != expected_power)
+            fail($sformatf("%s: P_LATCHED%0d reads %h after the UPDATE, expected %h", cycle_name(offset), lane, value, expected_power));
+        end
+        effect = seen ? "P_LATCHED kept, no UPDATE_DONE" : "P_LATCHED zero, UPDATE_DONE";
+        $display("release sweep parity %0d %s UPDATE: offered after edge %s, taken on edge %s, %s on edge %s, %s", parity,
+                 cycle_name(offset), release_name(offer_edge), release_name(taken_edge), response_name(resp), edge_name(answer_offset), effect);
+      end
+    end
+
+    // The last update swapped in configuration 0, so the lanes return to
+    // the identity set before samples flow.
+    reset_and_release(0);
+
+    // Samples flow again after the last reset.
+    start_traffic(FAMILY_HELD);
+    wait_index(64);
+    expect_reg(REG_STATUS, 32'h00FFFF08, 32'h00FFFF08);
+  endtask
+
   // RUN CONTROL
   initial begin
     real period_arg;
@@ -1923,6 +2343,7 @@
       "weighting": test_weighting();
       "rounding": test_rounding();
       "errors": test_errors();
+      "command_reset": test_command_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_checks();
@@ -1933,8 +2354,8 @@
   end
 
   initial begin
-    wait_cycles(40000);
-    fail("watchdog after 40000 core_clk cycles");
+    while (core_edge < watchdog_cycles) @(negedge core_clk);
+    fail($sformatf("watchdog after %0d core_clk cycles", watchdog_cycles));
     $display("BENCH FAIL [%s] %0d failures", test_name, failures);
     $finish;
   end
