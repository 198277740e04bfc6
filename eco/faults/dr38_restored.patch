deliberate test bug
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -56,7 +56,7 @@
     // A beat held with no frame command waits asleep, because pix_tready is
     // 0 until the sequencer wakes the unit with the next command.
     assign busy = frame_valid | row_valid | pending_valid | (command_valid & ~discard_idle)
-                | (fifo_count != 3'd0);
+                | (skid_count != 2'd0) | (fifo_count != 3'd0);
 
     // wake_out is clocked ahead of the gate so that it does not lag wake by
     // the extra cycle the gate takes to open.
