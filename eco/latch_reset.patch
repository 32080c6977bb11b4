--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -105,6 +105,7 @@
   wire trigger_strobe;
   wire release_swap;
   reg start;
+  wire latch_load;
   reg fire;
   reg [1:0] ignored;
 
@@ -191,8 +192,12 @@
     power_live <= lane_power;
   end
 
+  // The latch registers have no reset, so a trigger on the edge that resets
+  // the sequencer loads nothing and raises no latch event.
+  assign latch_load = start & reset_n;
+
   always @(posedge clk) begin
-    if (start) begin
+    if (latch_load) begin
       power_latched <= power_live;
       reference_latched <= power_reference[ctrl_cfg_sel * 16 +: 16];
       config_base <= ctrl_cfg_sel * WORDS_PER_CONFIG;
@@ -331,7 +336,7 @@
     .clk(clk),
     .locked(locked),
     .cfg_edge(cfg_edge),
-    .set(start),
+    .set(latch_load),
     .held(latch_held)
   );
 
