deliberate test bug: the descriptor macro gate enable held at 1
--- a/rtl/descriptor_queue.sv
+++ b/rtl/descriptor_queue.sv
@@ -169,7 +169,7 @@
         // the gate's latch takes it while the clock is low.
         clock_gate u_macro_gate (
             .clk         (unit_clk),
-            .enable      (chip_enable),
+            .enable      (1'b1),
             .test_enable (scan_en),
             .gated_clk   (macro_clk)
         );
