--- a/tb/redwing_dpd_tb.sv
+++ b/tb/redwing_dpd_tb.sv
@@ -1905,6 +1905,277 @@
     walk_fill();
   endtask
 
+  // CMD WRITES THAT MEET THE CORE RESET
+  // Edge C starts the command's pulse. A reset-free write must be answered
+  // on C+2 and one cfg_clk cycle after the slave takes it, so C is the edge
+  // that takes the write.
+  int write_address_edge = -1;
+  int write_data_edge = -1;
+  int write_answer_edge = -1;
+  int take_delay = 2;
+
+  always @(negedge core_clk) begin
+    if (!cfg_clk && s_axi_awvalid && s_axi_awready) write_address_edge = core_edge + 1;
+    if (!cfg_clk && s_axi_wvalid && s_axi_wready) write_data_edge = core_edge + 1;
+    if (s_axi_bvalid && s_axi_bready && write_answer_edge < 0) write_answer_edge = core_edge;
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
+  function automatic bit same_word(input logic [31:0] first [4], input logic [31:0] second [4]);
+    for (int j = 0; j < 4; j++) if (first[j] != second[j]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit word_of_held_samples(input logic [31:0] samples [4], input int lane);
+    for (int level = 0; level < 2; level++) begin
+      bit all_equal = 1'b1;
+      for (int j = 0; j < 4; j++) if (samples[j] != captured_input(lane, level * HELD_SLOTS)) all_equal = 1'b0;
+      if (all_equal) return 1'b1;
+    end
+    return 1'b0;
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
+  task automatic read_capture_head(output logic [31:0] words [2][2][4]);
+    for (int side = 0; side < 2; side++)
+      for (int word = 0; word < 2; word++)
+        for (int j = 0; j < 4; j++)
+          reg_read(16'((side == 1 ? CAPTURE_OUT : CAPTURE_IN) + 16 * word + 4 * j), words[side][word][j]);
+  endtask
+
+  // Each UPDATE follows a cfg reset, so P_LATCHED reads zero, and meets
+  // settled held levels, so a taken one latches exactly the lane envelopes.
+  // A CAPTURE stopped by edge C+6 has no output sample yet and at most a few
+  // input samples, so only input words 0 and 1 may change, whole.
+  task automatic test_command_reset();
+    logic [31:0] value;
+    logic [31:0] old_head [2][2][4];
+    logic [31:0] new_head [2][2][4];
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
+    int latched_lanes;
+    int zero_lanes;
+    bit taken;
+    bit latched;
+    string effect;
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
+    keep_capture_words(1'b0);
+    $display("reset-free runs: update within %0d cycles, capture within %0d cycles", update_cycles, capture_cycles);
+
+    // CAPTURE of antenna 5 for k = -4 to 4
+    // The first core reset also drops the waiting swap.
+    reg_write(REG_CAPTURE_SEL, 32'h5);
+    for (int k = -4; k <= 4; k++) begin
+      if (check_state != CHECK_RUN) start_traffic(FAMILY_HELD);
+      read_capture_head(old_head);
+      expect_reg(REG_STATUS, STATUS_BUF_RUNNING, STATUS_BUF_RUNNING);
+      command_meets_reset(CMD_CAPTURE, k, resp, command_edge, answer_offset);
+      release_after_command();
+      axi_read(REG_P_LATCHED, value, first_resp);
+      if (first_resp != RESP_OKAY || value != power[0])
+        fail($sformatf("k %0d: first read after the core reset answers %s with %h, expected OKAY with %h", k, response_name(first_resp), value, power[0]));
+
+      taken = table_response(k) == RESP_OKAY;
+      effect = "";
+      read_capture_head(new_head);
+      for (int side = 0; side < 2; side++) begin
+        for (int word = 0; word < 2; word++) begin
+          if (same_word(new_head[side][word], old_head[side][word])) continue;
+          if (side == 0 && taken && word_of_held_samples(new_head[side][word], 5)) begin
+            effect = {effect, $sformatf("input word %0d rewritten, ", word)};
+            continue;
+          end
+          fail($sformatf("k %0d: CAPTURE changed %s capture word %0d from %h %h %h %h to %h %h %h %h", k,
+                         side == 1 ? "output" : "input", word,
+                         old_head[side][word][0], old_head[side][word][1], old_head[side][word][2], old_head[side][word][3],
+                         new_head[side][word][0], new_head[side][word][1], new_head[side][word][2], new_head[side][word][3]));
+        end
+      end
+
+      wait_edge(command_edge + capture_cycles + 200);
+      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING | STATUS_CAPTURE_BUSY, 32'h0);
+      reg_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after a CAPTURE that met the core reset", k, value));
+      if (irq) fail($sformatf("k %0d: irq high after a CAPTURE that met the core reset", k));
+      if (effect == "") effect = "capture words kept, ";
+      $display("command_reset k %0d CAPTURE: %s on edge %s, %sno CAPTURE_DONE, first access after the release %s",
+               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
+    end
+    keep_capture_words(1'b1);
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
+      latched_lanes = 0;
+      zero_lanes = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        axi_read(16'(REG_P_LATCHED + 4 * lane), value, read_resp);
+        if (lane == 0) first_resp = read_resp;
+        if (read_resp != RESP_OKAY) fail($sformatf("k %0d: read of P_LATCHED%0d after the core reset answers %s", k, lane, response_name(read_resp)));
+        if (value == power[lane]) latched_lanes++;
+        else if (value == 32'h0) zero_lanes++;
+        else fail($sformatf("k %0d: P_LATCHED%0d reads %h, neither zero nor the lane power %h", k, lane, value, power[lane]));
+      end
+      latched = latched_lanes == LANES;
+      if (!latched && zero_lanes != LANES) fail($sformatf("k %0d: UPDATE latched %0d of %0d lanes", k, latched_lanes, LANES));
+      if (table_response(k) == RESP_OKAY && !latched) fail($sformatf("k %0d: UPDATE taken on edge C+1 latched no lane power", k));
+      if (table_response(k) != RESP_OKAY && latched_lanes != 0) fail($sformatf("k %0d: UPDATE dropped by the core reset latched the lane powers", k));
+      if (resp == RESP_OKAY && !latched) fail($sformatf("k %0d: UPDATE answered OKAY but latched no lane power", k));
+      if (resp != RESP_OKAY && latched_lanes != 0) fail($sformatf("k %0d: UPDATE answered %s but latched the lane powers", k, response_name(resp)));
+
+      wait_edge(command_edge + 2 * update_cycles + 100);
+      expect_reg(REG_STATUS, STATUS_UPDATE_BUSY | STATUS_SWAP_PENDING, 32'h0);
+      expect_reg(REG_TRIG_IGNORED, 32'hFFFFFFFF, 32'h0);
+      reg_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0) fail($sformatf("k %0d: IRQ_STATUS is %h after an UPDATE that met the core reset", k, value));
+      if (irq) fail($sformatf("k %0d: irq high after an UPDATE that met the core reset", k));
+      if (latched) effect = $sformatf("lane powers latched (P_LATCHED0 %h)", 16'(power[0]));
+      else effect = zero_lanes == LANES ? "P_LATCHED zero" : "P_LATCHED partly latched";
+      $display("command_reset k %0d UPDATE: %s on edge %s, %s, no UPDATE_DONE, first access after the release %s",
+               k, response_name(resp), edge_name(answer_offset), effect, response_name(first_resp));
+    end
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
@@ -1923,6 +2194,7 @@
       "weighting": test_weighting();
       "rounding": test_rounding();
       "errors": test_errors();
+      "command_reset": test_command_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_checks();
