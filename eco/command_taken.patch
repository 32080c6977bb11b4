--- a/rtl/axi_slave.v
+++ b/rtl/axi_slave.v
@@ -25,6 +25,7 @@
   // CORE STATE
   input core_in_reset,                // registered on cfg_clk, one cycle behind the core
   input core_idle,
+  input command_taken,                // the core side's takers were out of reset and locked on the edge that took the last command
 
   // REGISTER FILE
   output register_write,
@@ -213,12 +214,13 @@
           end
         end
 
-        // The reset view lags the core by one cfg cycle. A command is answered
-        // one cycle later, when the view shows whether the core took it.
+        // A command is answered one cycle later, from the core side's own
+        // record of the edge that took it: OKAY if the takers were out of
+        // reset there, SLVERR if the core reset dropped it.
         STATE_COMMAND: begin
           state <= STATE_RESPOND;
           s_axi_bvalid <= 1'b1;
-          s_axi_bresp <= core_in_reset ? RESPONSE_SLVERR : RESPONSE_OKAY;
+          s_axi_bresp <= command_taken ? RESPONSE_OKAY : RESPONSE_SLVERR;
         end
 
         default: begin
--- a/rtl/redwing_dpd.v
+++ b/rtl/redwing_dpd.v
@@ -115,6 +115,7 @@
   wire cfg_reset_n;
   wire core_in_reset;
   reg core_reset_view;                // core reset state as the cfg side sees it
+  reg command_taken;                  // the core edge that takes a command found its takers out of reset
 
   reg lane_reset_n;
   reg [3:0] lane_power_shift;
@@ -249,6 +250,16 @@
     core_reset_view <= core_in_reset;
   end
 
+  // COMMAND ACKNOWLEDGE
+  // A CMD pulse is taken on the core edge that ends the core cycle begun on its
+  // cfg edge, by registers that reset on core_reset_n and act only when locked.
+  // This register samples the same two signals on that edge, and the slave
+  // reads it on the next cfg edge to answer the command: a command that the
+  // core reset dropped is answered SLVERR, one that was taken OKAY.
+  always @(posedge core_clock) begin
+    command_taken <= core_reset_n & locked;
+  end
+
   always @(posedge core_clock) begin
     if (!core_reset_n) begin
       lane_reset_n <= 1'b0;
@@ -297,6 +308,7 @@
     .s_axi_rready(s_axi_rready),
     .core_in_reset(core_reset_view),
     .core_idle(core_idle),
+    .command_taken(command_taken),
     .register_write(register_write),
     .register_offset(register_offset),
     .register_write_data(register_write_data),
