deliberate test bug
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -51,11 +51,10 @@
     logic [1:0] skid_count;
     logic [2:0] fifo_count;
     logic       busy;
-    logic       discard_idle;
 
     // A beat held with no frame command waits asleep, because pix_tready is
     // 0 until the sequencer wakes the unit with the next command.
-    assign busy = frame_valid | row_valid | pending_valid | (command_valid & ~discard_idle)
+    assign busy = frame_valid | row_valid | pending_valid | command_valid
                 | (fifo_count != 3'd0);
 
     // wake_out is clocked ahead of the gate so that it does not lag wake by
@@ -263,13 +262,8 @@
         end
     end
 
-    // A discarded frame waits for the next pix_tuser beat, which can be far
-    // off. With no beat offered and none held, the unit sleeps and pix_tready
-    // falls at the same edge, so no beat can arrive at an edge it misses.
-    assign discard_idle = command_valid & discard & (skid_count == 2'd0) & ~pix_tvalid;
-
     assign skid_full_next = ~skid_pop & ((skid_count == 2'd2) | ((skid_count == 2'd1) & accept));
-    assign ready_next     = command_valid_next & ~port_done_next & ~skid_full_next & ~discard_idle;
+    assign ready_next     = command_valid_next & ~port_done_next & ~skid_full_next;
 
     always_ff @(posedge unit_clk) begin
         if (core_reset) begin
@@ -298,14 +292,8 @@
     // A beat waiting outside an open frame, or held in the skid buffer with
     // no command, is what lets the sequencer load the next request. The flag
     // runs on the free clock because the unit clock is stopped between frames.
-    // A beat that belongs to a command already on its way or held, whose frame
-    // has not yet opened, must not load a second request.
-    logic frame_claimed;
-
-    assign frame_claimed = frame_valid | pending_valid | (command_valid & ~port_done);
-
     always_ff @(posedge clk) begin
-        frame_offered <= ~core_reset & ~frame_claimed
+        frame_offered <= ~core_reset
                        & ((pix_tvalid & ~port_open) | ((skid_count != 2'd0) & ~command_valid));
     end
 
