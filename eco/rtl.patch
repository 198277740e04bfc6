# Release 1.2 RTL change (DR-37, DR-38) on the release 1.1 RTL. Make applies it with patch -p1 to a copy of the tree.
diff --git a/rtl/pixel_input.sv b/rtl/pixel_input.sv
index 1a8d9b7..13aa31d 100644
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -51,8 +51,11 @@ module pixel_input (
     logic [1:0] skid_count;
     logic [2:0] fifo_count;
     logic       busy;
+    logic       discard_idle;
 
-    assign busy = frame_valid | row_valid | pending_valid | command_valid | (skid_count != 2'd0)
+    // A beat held with no frame command waits asleep, because pix_tready is
+    // 0 until the sequencer wakes the unit with the next command.
+    assign busy = frame_valid | row_valid | pending_valid | (command_valid & ~discard_idle)
                 | (fifo_count != 3'd0);
 
     // wake_out is clocked ahead of the gate so that it does not lag wake by
@@ -260,8 +263,13 @@ module pixel_input (
         end
     end
 
+    // A discarded frame waits for the next pix_tuser beat, which can be far
+    // off. With no beat offered and none held, the unit sleeps and pix_tready
+    // falls at the same edge, so no beat can arrive at an edge it misses.
+    assign discard_idle = command_valid & discard & (skid_count == 2'd0) & ~pix_tvalid;
+
     assign skid_full_next = ~skid_pop & ((skid_count == 2'd2) | ((skid_count == 2'd1) & accept));
-    assign ready_next     = command_valid_next & ~port_done_next & ~skid_full_next;
+    assign ready_next     = command_valid_next & ~port_done_next & ~skid_full_next & ~discard_idle;
 
     always_ff @(posedge unit_clk) begin
         if (core_reset) begin
@@ -290,8 +298,14 @@ module pixel_input (
     // A beat waiting outside an open frame, or held in the skid buffer with
     // no command, is what lets the sequencer load the next request. The flag
     // runs on the free clock because the unit clock is stopped between frames.
+    // A beat that belongs to a command already on its way or held, whose frame
+    // has not yet opened, must not load a second request.
+    logic frame_claimed;
+
+    assign frame_claimed = frame_valid | pending_valid | (command_valid & ~port_done);
+
     always_ff @(posedge clk) begin
-        frame_offered <= ~core_reset
+        frame_offered <= ~core_reset & ~frame_claimed
                        & ((pix_tvalid & ~port_open) | ((skid_count != 2'd0) & ~command_valid));
     end
 
@@ -807,6 +821,14 @@ module pixel_input (
     fifo_overflow : assert property (@(posedge clk) disable iff (core_reset)
         !push || fifo_room);
 
+    // The unit sleeps with a command held, so every edge that can take a beat
+    // or a sequencer command must still reach it.
+    ready_clocked : assert property (@(posedge clk) disable iff (core_reset)
+        !pix_tready || unit_enable);
+
+    command_clocked : assert property (@(posedge clk) disable iff (core_reset)
+        !(frame_valid || row_valid) || unit_enable);
+
     decision_overflow : assert property (@(posedge clk) disable iff (core_reset)
         !decision_push || decision_count != 2'd2);
 
