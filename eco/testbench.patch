# Testbench of release 1.2 against release 1.1: gap runs and gate monitor windows. make applies it to a copy of tb/.
diff --git a/tb/bufflehead_rsz_tb.sv b/tb/bufflehead_rsz_tb.sv
index fa2ccc7..5250b36 100644
--- a/tb/bufflehead_rsz_tb.sv
+++ b/tb/bufflehead_rsz_tb.sv
@@ -230,6 +230,8 @@ module bufflehead_rsz_tb;
   int           request_pixels [0:REQUEST_LIMIT-1];
   int           request_beats [0:REQUEST_LIMIT-1];
   bit           request_discarded [0:REQUEST_LIMIT-1];
+  int           request_length [0:REQUEST_LIMIT-1];
+  bit           request_open_end [0:REQUEST_LIMIT-1];
   int           request_first_beat [0:REQUEST_LIMIT-1];
   int           request_descriptor [0:REQUEST_LIMIT-1];
   int           request_record [0:REQUEST_LIMIT-1];
@@ -269,6 +271,8 @@ module bufflehead_rsz_tb;
       request_pixels[r] = int'(summary_memory[word]);
       request_beats[r] = int'(summary_memory[word + 1][23:0]);
       request_discarded[r] = summary_memory[word + 1][31];
+      request_length[r] = 8 - int'(summary_memory[word + 1][27:24]);
+      request_open_end[r] = summary_memory[word + 1][31] | summary_memory[word + 1][30];
       request_descriptor[r] = int'(summary_memory[word + 2]);
       request_record[r] = int'(summary_memory[word + 3]);
       request_cycle_limit[r] = int'(summary_memory[word + 4]);
@@ -334,6 +338,8 @@ module bufflehead_rsz_tb;
   typedef struct packed {
     logic [63:0] record;
     logic [63:0] not_before;
+    logic        discarded;
+    logic        open_end;
   } stream_item_t;
 
   stream_item_t stream_queue [$];
@@ -352,6 +358,15 @@ module bufflehead_rsz_tb;
   int           frames_opened = 0;
   longint       frame_start_cycle = 0;
 
+  // Beats of a discarded request's frame, and of a frame that its last
+  // beat leaves open, are marked for the gate monitor
+  bit           pixel_discarded = 1'b0;
+  bit           pixel_open_end = 1'b0;
+
+  // The source offers no new beat once pixel_pause_at beats have been taken
+  // (-1 never pauses), which holds it inside a frame
+  int           pixel_pause_at = -1;
+
   function automatic void next_pixel_beat();
     int kind;
     int low;
@@ -395,12 +410,15 @@ module bufflehead_rsz_tb;
         if (!pixel_active && stream_queue.size() != 0
             && cycle >= longint'(stream_queue[0].not_before)) begin
           pixel_record = stream_queue[0].record;
+          pixel_discarded = stream_queue[0].discarded;
+          pixel_open_end = stream_queue[0].open_end;
           void'(stream_queue.pop_front());
           pixel_row = 0;
           pixel_beat = 0;
           pixel_active = 1'b1;
         end
-        if (pixel_active && !chance(pixel_random, pixel_gap_percent)) begin
+        if (pixel_active && !(pixel_pause_at >= 0 && pixel_beats_accepted >= pixel_pause_at)
+            && !chance(pixel_random, pixel_gap_percent)) begin
           next_pixel_beat();
           pixel_presenting = 1'b1;
         end
@@ -424,6 +442,19 @@ module bufflehead_rsz_tb;
     end
   end
 
+  // Idle cycles of the source before the beat it last offered after a pause
+  int           source_idle = 0;
+  int           source_idle_before_offer = 0;
+  bit           source_was_valid = 1'b0;
+
+  always @(posedge clk) begin
+    if (pix_tvalid === 1'b1 && !source_was_valid) begin
+      source_idle_before_offer = source_idle;
+    end
+    source_idle = pix_tvalid === 1'b1 ? 0 : source_idle + 1;
+    source_was_valid = pix_tvalid === 1'b1;
+  end
+
   function automatic bit pixel_source_idle();
     return stream_queue.size() == 0 && !pixel_active && !pixel_presenting;
   endfunction
@@ -704,17 +735,42 @@ module bufflehead_rsz_tb;
     end
   endtask
 
-  task automatic send_record(input int index, input longint not_before = 0);
+  task automatic send_record(input int index, input longint not_before = 0,
+                             input bit discarded = 1'b0, input bit open_end = 1'b0);
     stream_item_t item;
     item.record = stream_memory[index];
     item.not_before = 64'(not_before);
+    item.discarded = discarded;
+    item.open_end = open_end;
     stream_queue.push_back(item);
   endtask
 
   task automatic send_request(input int r, input longint not_before = 0);
-    send_descriptor_beats(request_descriptor[r], 8);
-    send_record(request_record[r], not_before);
-    if (!request_discarded[r]) begin
+    send_descriptor(r);
+    send_frame(r, not_before);
+    expect_request(r);
+  endtask
+
+  task automatic send_descriptor(input int r);
+    send_descriptor_beats(request_descriptor[r], request_length[r]);
+  endtask
+
+  task automatic send_frame(input int r, input longint not_before = 0);
+    send_record(request_record[r], not_before, request_discarded[r], request_open_end[r]);
+  endtask
+
+  int           requests_expected = 0;
+  int           rejections_expected = 0;
+  int           stream_errors_expected = 0;
+
+  // A request that is not discarded and whose frame is left open is ended
+  // by the next pix_tuser beat, which counts a stream error
+  task automatic expect_request(input int r);
+    if (request_discarded[r]) begin
+      rejections_expected++;
+    end else begin
+      requests_expected++;
+      stream_errors_expected += request_open_end[r] ? 1 : 0;
       expected_queue.push_back(r);
     end
   endtask
@@ -1520,6 +1576,511 @@ module bufflehead_rsz_tb;
     apb_check(ADDR_STATUS, 32'h0);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Gaps between requests
+  // --------------------------------------------------------------------------
+
+  // Edges of the last descriptor end and of the last output beat
+  longint       descriptor_end_cycle = -1;
+  longint       output_end_cycle = -1;
+  int           descriptor_beat_index = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      descriptor_beat_index = 0;
+    end else if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
+      if (desc_last === 1'b1 || descriptor_beat_index == 7) begin
+        descriptor_beat_index = 0;
+        descriptor_end_cycle = cycle;
+      end else begin
+        descriptor_beat_index++;
+      end
+    end
+    if (ten_tvalid === 1'b1 && ten_tready === 1'b1 && ten_tlast === 1'b1) begin
+      output_end_cycle = cycle;
+    end
+  end
+
+  task automatic level_check(input int level, input string what);
+    logic [31:0] value;
+    pclk_cycles(6);
+    apb_read(ADDR_STATUS, value);
+    if (value !== {17'd0, 7'(level), 7'd0, level != 0}) begin
+      error($sformatf("STATUS %h %s, expected a level of %0d", value, what, level));
+    end
+  endtask
+
+  task automatic wait_output_valid(input string what);
+    int waited;
+    waited = 0;
+    while (ten_tvalid !== 1'b1 && waited < 3000 * wait_factor) begin
+      clk_cycles(1);
+      waited++;
+    end
+    if (ten_tvalid !== 1'b1) begin
+      error($sformatf("%s: no output beat", what));
+    end
+  endtask
+
+  task automatic check_expected_totals();
+    clk_cycles(100);
+    pclk_cycles(4);
+    check_counters(requests_expected, rejections_expected, stream_errors_expected);
+    apb_check(ADDR_STATUS, 32'h0);
+    if (requests_done != requests_expected) begin
+      error($sformatf("%0d requests completed, %0d sent", requests_done, requests_expected));
+    end
+  endtask
+
+  // Request numbers in the short_descriptor vectors: the cut descriptors
+  // end at beats 0, 1, 3 and 6.
+  localparam int S_TINY  = 0;
+  localparam int S_CUT   = 1;
+  localparam int S_GOOD  = 5;
+
+  task automatic run_short_descriptor();
+    load_case("short_descriptor");
+
+    step("64 requests leave a valid entry at every queue address");
+    for (int index = 0; index < 64; index++) begin
+      send_request(S_TINY);
+      wait_outputs(3000, "requests filling the queue");
+      clk_cycles(16);
+    end
+    clk_cycles(24);
+
+    // A lost write would leave the stale entry of request 0 at the cut
+    // descriptor's address, and it would run as a request.
+    for (int r = S_CUT; r < S_GOOD; r++) begin
+      step($sformatf("descriptor of %0d beats alone in a gap", request_length[r]));
+      send_descriptor_beats(request_descriptor[r], request_length[r]);
+      clk_cycles(40);
+      level_check(1, "with a cut descriptor queued");
+      send_frame(r);
+      expect_request(r);
+      send_request(S_GOOD + (r - S_CUT) % 3);
+      wait_outputs(3000, "request after a cut descriptor");
+      clk_cycles(40);
+    end
+
+    step("one-beat descriptor followed at once by a full one");
+    send_request(S_CUT);
+    send_request(S_GOOD);
+    wait_outputs(3000, "request after a one-beat descriptor");
+    clk_cycles(40);
+
+    step("two one-beat descriptors back to back");
+    send_request(S_CUT);
+    send_request(S_CUT);
+    send_request(S_GOOD + 1);
+    wait_outputs(3000, "request after two one-beat descriptors");
+    check_expected_totals();
+  endtask
+
+  // Request numbers in the late_descriptor vectors
+  localparam int L_SINGLE = 0;
+  localparam int L_FULL   = 1;
+  localparam int L_CUT    = 2;
+
+  // A request's single output beat is held while the next descriptor
+  // arrives, and is released at a different cycle in each step. The
+  // descriptor's last beat must land one and two cycles before the output
+  // beat in some step, where its queue write falls into the gap.
+  task automatic run_late_descriptor();
+    int  distance;
+    bit  reached [2][3];
+    load_case("late_descriptor");
+    foreach (reached[kind, index]) begin
+      reached[kind][index] = 1'b0;
+    end
+
+    for (int kind = 0; kind < 2; kind++) begin
+      int r;
+      r = kind == 0 ? L_FULL : L_CUT;
+      step($sformatf("descriptor of %0d beats against the last output beat", request_length[r]));
+      for (int lead = 0; lead < 14; lead++) begin
+        sink_mode = SINK_HOLD;
+        send_request(L_SINGLE);
+        wait_output_valid("held beat");
+        clk_cycles(30);
+        fork
+          send_descriptor_beats(request_descriptor[r], request_length[r]);
+          begin
+            clk_cycles(lead);
+            sink_mode = SINK_READY;
+          end
+        join
+        wait_outputs(3000, "held beat");
+        clk_cycles(4);
+        distance = int'(output_end_cycle - descriptor_end_cycle);
+        if (distance >= 0 && distance <= 2) begin
+          reached[kind][distance] = 1'b1;
+        end
+        $display("descriptor end %0d cycles before the last output beat", distance);
+        send_frame(r);
+        expect_request(r);
+        wait_outputs(3000, "request after a late descriptor");
+        clk_cycles(40);
+      end
+    end
+
+    foreach (reached[kind, index]) begin
+      if (index != 0 && !reached[kind][index]) begin
+        error($sformatf("no %s descriptor ended %0d cycles before a last output beat",
+                        kind == 0 ? "full" : "one-beat", index));
+      end
+    end
+    send_request(L_SINGLE);
+    wait_outputs(3000, "last request");
+    check_expected_totals();
+  endtask
+
+  // Request numbers in the discard_idle vectors: value check, one beat,
+  // and a frame of one beat
+  localparam int I_GOOD    = 0;
+  localparam int I_DISCARD = 1;
+
+  // Each discarded request's frame is followed by 300 quiet cycles, in which
+  // the gate monitor holds the gates to their closing cycles.
+  task automatic run_discard_idle();
+    load_case("discard_idle");
+    send_request(I_GOOD);
+    wait_outputs(3000, "first request");
+    clk_cycles(40);
+    for (int r = I_DISCARD; r < I_DISCARD + 3; r++) begin
+      step($sformatf("discarded request %0d before a quiet source", r));
+      send_request(r);
+      wait_outputs(3000, "discarded request");
+      while (!pixel_source_idle()) begin
+        clk_cycles(1);
+      end
+      clk_cycles(300);
+      send_request(I_GOOD);
+      wait_outputs(3000, "request after a discarded one");
+      clk_cycles(40);
+    end
+    check_expected_totals();
+  endtask
+
+  task automatic wait_descriptors();
+    while (descriptor_queue.size() != 0) begin
+      clk_cycles(1);
+    end
+    clk_cycles(4);
+  endtask
+
+  task automatic wait_until(input longint end_cycle);
+    while (cycle < end_cycle) begin
+      clk_cycles(1);
+    end
+  endtask
+
+  task automatic wait_frames(input int count, input string what);
+    int waited;
+    waited = 0;
+    while (frames_opened < count && waited < 3000) begin
+      clk_cycles(1);
+      waited++;
+    end
+    if (frames_opened < count) begin
+      error($sformatf("%s: %0d frames opened, expected %0d", what, frames_opened, count));
+    end
+  endtask
+
+  // No beat may be taken while the request for it cannot load
+  task automatic hold_check(input int cycles, input string what);
+    int taken;
+    taken = pixel_beats_accepted;
+    clk_cycles(cycles);
+    if (pixel_beats_accepted != taken) begin
+      error($sformatf("%0d beats taken %s", pixel_beats_accepted - taken, what));
+    end
+  endtask
+
+  // Each discarded request is queued with the next request behind it, and its
+  // frame is followed by 300 quiet cycles before the next frame. The next
+  // request must not load until its own first beat has ended the discarded
+  // frame.
+  task automatic run_discard_gap();
+    longint start;
+    load_case("discard_idle");
+    send_request(I_GOOD);
+    wait_outputs(3000, "first request");
+    clk_cycles(40);
+    for (int r = I_DISCARD; r < I_DISCARD + 3; r++) begin
+      step($sformatf("discarded request %0d and the next one queued before a quiet source", r));
+      send_descriptor(r);
+      send_descriptor(I_GOOD);
+      wait_descriptors();
+      send_frame(r);
+      expect_request(r);
+      while (!pixel_source_idle()) begin
+        clk_cycles(1);
+      end
+      start = cycle;
+      clk_cycles(150);
+      level_check(1, "with a request queued behind a discarded one");
+      wait_until(start + 300);
+      send_frame(I_GOOD);
+      expect_request(I_GOOD);
+      wait_outputs(3000, "request after a discarded one");
+      clk_cycles(40);
+    end
+    check_expected_totals();
+  endtask
+
+  // Request numbers in the held_beat vectors
+  localparam int H_CUT     = 0;
+  localparam int H_REJECT  = 1;
+  localparam int H_DISCARD = 2;
+  localparam int H_NEXT    = 3;
+
+  // The next request's frame reaches the port before that request can load,
+  // and waits there 300 cycles. It waits on the port with no descriptor or
+  // with CONTROL.pause at 1, and in the skid buffer after its pix_tuser beat
+  // has ended a discarded frame or a frame cut short.
+  task automatic run_held_beat();
+    int opened;
+    load_case("held_beat");
+    send_request(H_NEXT);
+    wait_outputs(3000, "first request");
+    clk_cycles(40);
+
+    step("frame offered before its descriptor");
+    send_frame(H_NEXT);
+    hold_check(300, "with no descriptor queued");
+    send_descriptor(H_NEXT);
+    expect_request(H_NEXT);
+    wait_outputs(3000, "request sent after its frame");
+    clk_cycles(40);
+
+    step("frame offered while paused with its request queued");
+    apb_write(ADDR_CONTROL, 32'h1);
+    send_descriptor(H_NEXT);
+    wait_descriptors();
+    send_frame(H_NEXT);
+    hold_check(300, "while paused");
+    level_check(1, "while paused with a request queued");
+    apb_write(ADDR_CONTROL, 32'h0);
+    expect_request(H_NEXT);
+    wait_outputs(3000, "request after the pause");
+    clk_cycles(40);
+
+    step("pix_tuser beat ends a discarded frame before its descriptor");
+    opened = frames_opened;
+    send_request(H_REJECT);
+    send_frame(H_NEXT);
+    wait_frames(opened + 2, "discarded frame and the next one");
+    hold_check(300, "after the pix_tuser beat with no descriptor queued");
+    send_descriptor(H_NEXT);
+    expect_request(H_NEXT);
+    wait_outputs(3000, "request after its held beat");
+    clk_cycles(40);
+
+    // The pause is written while the long discarded frame is still taken
+    step("pix_tuser beat ends a discarded frame while paused");
+    opened = frames_opened;
+    send_request(H_DISCARD);
+    wait_frames(opened + 1, "long discarded frame");
+    apb_write(ADDR_CONTROL, 32'h1);
+    send_descriptor(H_NEXT);
+    wait_descriptors();
+    if (frames_opened != opened + 1) begin
+      error("the long discarded frame ended before the pause and the next descriptor");
+    end
+    send_frame(H_NEXT);
+    wait_frames(opened + 2, "frame after the long discarded frame");
+    hold_check(300, "after the pix_tuser beat while paused");
+    apb_write(ADDR_CONTROL, 32'h0);
+    expect_request(H_NEXT);
+    wait_outputs(3000, "request after its held beat and the pause");
+    clk_cycles(40);
+
+    step("pix_tuser beat ends a frame cut short before its descriptor");
+    send_request(H_CUT);
+    send_frame(H_NEXT);
+    wait_outputs(3000, "request with a frame cut short");
+    hold_check(300, "after the request with a frame cut short");
+    send_descriptor(H_NEXT);
+    expect_request(H_NEXT);
+    wait_outputs(3000, "request after its held beat");
+    check_expected_totals();
+  endtask
+
+  // The pixel_input gate closes two to three cycles into a pause of the
+  // source inside a discarded frame. Each pause below ends after 0 to 8 idle
+  // cycles, so the next beat, or the pix_tuser beat that ends the frame, is
+  // offered before, at and after the closing edge. The pause falls after the
+  // first beat, after the first row and after the last beat.
+  localparam int RESUME_IDLE_MAX = 8;
+  localparam int RESUME_PLACES   = 3;
+
+  function automatic int frame_beats(input int r);
+    logic [63:0] record;
+    record = stream_memory[request_record[r]];
+    return (int'(record[12:0]) + 7) / 8 * int'(record[28:16]);
+  endfunction
+
+  task automatic run_discard_resume();
+    bit reached [I_DISCARD:I_DISCARD + 2][RESUME_PLACES][RESUME_IDLE_MAX + 1];
+    load_case("discard_idle");
+    foreach (reached[r, place, idle]) begin
+      reached[r][place][idle] = 1'b0;
+    end
+    send_request(I_GOOD);
+    wait_outputs(3000, "first request");
+    clk_cycles(40);
+
+    for (int r = I_DISCARD; r < I_DISCARD + 3; r++) begin
+      int beats;
+      int places [RESUME_PLACES];
+      beats = frame_beats(r);
+      places = '{1, 2, beats};
+      for (int place = 0; place < RESUME_PLACES; place++) begin
+        // A one-beat frame has only the pause after its last beat
+        if (places[place] > beats || (place < RESUME_PLACES - 1 && places[place] == beats)) begin
+          continue;
+        end
+        step($sformatf("discarded request %0d paused after beat %0d of %0d", r, places[place],
+                       beats));
+        for (int idle = 0; idle <= RESUME_IDLE_MAX; idle++) begin
+          int waited;
+          send_descriptor(r);
+          send_descriptor(I_GOOD);
+          wait_descriptors();
+          pixel_pause_at = pixel_beats_accepted + places[place];
+          send_frame(r);
+          expect_request(r);
+          send_frame(I_GOOD);
+          expect_request(I_GOOD);
+
+          waited = 0;
+          while (pixel_beats_accepted < pixel_pause_at && waited < 3000) begin
+            clk_cycles(1);
+            waited++;
+          end
+          if (pixel_beats_accepted < pixel_pause_at) begin
+            error($sformatf("discarded request %0d: %0d of %0d beats taken before the pause", r,
+                            pixel_beats_accepted - (pixel_pause_at - places[place]),
+                            places[place]));
+          end
+          source_idle_before_offer = 0;
+          clk_cycles(idle);
+          pixel_pause_at = -1;
+
+          wait_outputs(3000, "request after a paused discarded frame");
+          $display("resumed after %0d idle cycles", source_idle_before_offer);
+          if (source_idle_before_offer <= RESUME_IDLE_MAX) begin
+            reached[r][place][source_idle_before_offer] = 1'b1;
+          end
+          clk_cycles(40);
+        end
+      end
+    end
+
+    foreach (reached[r, place, idle]) begin
+      if (!reached[r][place][idle] && (place == RESUME_PLACES - 1 || frame_beats(r) > 2)) begin
+        error($sformatf("discarded request %0d: no resume after %0d idle cycles in pause %0d of 3",
+                        r, idle, place + 1));
+      end
+    end
+    check_expected_totals();
+  endtask
+
+  // Three cases of the gap rules that no other run reaches. Request 3 of the
+  // discard_idle vectors has a frame of one pix_tuser beat, which also ends
+  // the frame before it.
+  task automatic run_gap_rules();
+    longint start;
+    load_case("discard_idle");
+    send_request(I_GOOD);
+    wait_outputs(3000, "first request");
+    clk_cycles(40);
+
+    step("two discarded requests, the second frame made of the beat that ends the first");
+    send_descriptor(I_DISCARD);
+    send_descriptor(I_DISCARD + 2);
+    send_descriptor(I_GOOD);
+    wait_descriptors();
+    send_frame(I_DISCARD);
+    expect_request(I_DISCARD);
+    send_frame(I_DISCARD + 2);
+    expect_request(I_DISCARD + 2);
+    while (!pixel_source_idle()) begin
+      clk_cycles(1);
+    end
+    start = cycle;
+    clk_cycles(150);
+    level_check(1, "with a request queued behind two discarded ones");
+    wait_until(start + 300);
+    send_frame(I_GOOD);
+    expect_request(I_GOOD);
+    wait_outputs(3000, "request after two discarded ones");
+    clk_cycles(40);
+
+    step("descriptor sent inside the quiet source after a discarded frame");
+    send_request(I_DISCARD);
+    while (!pixel_source_idle()) begin
+      clk_cycles(1);
+    end
+    clk_cycles(150);
+    send_descriptor(I_GOOD);
+    wait_descriptors();
+    clk_cycles(150);
+    send_frame(I_GOOD);
+    expect_request(I_GOOD);
+    wait_outputs(3000, "request after a descriptor in the quiet source");
+    clk_cycles(40);
+    check_expected_totals();
+
+    // The request runs while the APB side is still in reset, so its completion
+    // may not be counted. Only the outputs and STATUS are checked after it.
+    step("APB reset alone while a beat waits with CONTROL.pause at 1");
+    apb_write(ADDR_CONTROL, 32'h1);
+    send_descriptor(I_GOOD);
+    wait_descriptors();
+    send_frame(I_GOOD);
+    hold_check(300, "while paused");
+    expect_request(I_GOOD);
+    @(negedge pclk);
+    apb_reset(minimum_reset_ns());
+    pclk_cycles(8);
+    apb_check(ADDR_CONTROL, 32'h0);
+    wait_outputs(3000, "request released by the APB reset");
+    clk_cycles(100);
+    pclk_cycles(4);
+    apb_check(ADDR_STATUS, 32'h0);
+    if (requests_done != requests_expected) begin
+      error($sformatf("%0d requests completed, %0d sent", requests_done, requests_expected));
+    end
+  endtask
+
+  // Request numbers in the load_meet vectors
+  localparam int M_LONG  = 0;
+  localparam int M_SHORT = 1;
+  localparam int M_NEXT  = 2;
+
+  // The horizontal context finishes M_SHORT early and waits for the next
+  // frame while the vertical context still reads M_LONG. The next frame is
+  // offered one cycle later in each step, so that the horizontal load of
+  // M_NEXT meets the vertical load of M_SHORT on the queue's read port.
+  localparam int MEET_FIRST_OFFER = 820;
+  localparam int MEET_STEPS       = 24;
+
+  task automatic run_load_meet();
+    longint start;
+    load_case("load_meet");
+    for (int offset = 0; offset < MEET_STEPS; offset++) begin
+      start = cycle;
+      send_request(M_LONG);
+      send_request(M_SHORT);
+      send_request(M_NEXT, start + MEET_FIRST_OFFER + offset);
+      wait_outputs(6000, "requests meeting on the queue");
+      clk_cycles(40);
+    end
+    check_expected_totals();
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -1612,6 +2173,14 @@ module bufflehead_rsz_tb;
       "errors":   run_mix("errors");
       "apb":      run_apb();
       "resets":   run_resets();
+      "short_descriptor": run_short_descriptor();
+      "late_descriptor":  run_late_descriptor();
+      "load_meet":        run_load_meet();
+      "discard_idle":     run_discard_idle();
+      "discard_gap":      run_discard_gap();
+      "held_beat":        run_held_beat();
+      "discard_resume":   run_discard_resume();
+      "gap_rules":        run_gap_rules();
       default:    error($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/gate_monitor.sv b/tb/gate_monitor.sv
index f011638..8a5b59d 100644
--- a/tb/gate_monitor.sv
+++ b/tb/gate_monitor.sv
@@ -9,8 +9,40 @@
 package gate_gap_state;
     bit     in_gap;
     longint gap_cycle;
+    longint gap_end = -1;
     longint offer_cycle = -1;
     int     gaps;
+
+    bit     in_window;
+    longint window_cycle;
+    longint window_end = -1;
+    longint window_offer_cycle = -1;
+    int     windows;
+
+    // Last cycle of each window in which some gate was open, and that gate
+    longint window_latest [int];
+    string  window_latest_gate [int];
+
+    // Enables of the gate that takes a frame command into pixel_input and of
+    // the unit gate above it, before the edge
+    bit     load_enable;
+    bit     load_clock_enable;
+    int     load_probes;
+
+    // Gate instance below the design top, from a probe's path
+    function automatic string gate_path(input string probe);
+        string path;
+        path = probe;
+        for (int index = 0; index + 5 <= probe.len(); index++) begin
+            if (probe.substr(index, index + 4) == ".dut.") begin
+                path = probe.substr(index + 5, probe.len() - 1);
+            end
+        end
+        if (path.len() > 12 && path.substr(path.len() - 12, path.len() - 1) == ".u_icg.probe") begin
+            path = path.substr(0, path.len() - 13);
+        end
+        return path;
+    endfunction
 endpackage
 
 // ============================================================================
@@ -21,40 +53,283 @@ endpackage
 // of both resets, and ends when a beat is offered on the pixel or descriptor
 // port. After a release the count starts at -RESET_CYCLES, because the
 // enables are forced open until the synchronized resets fall.
+//
+// Windows follow the same closing rules. One runs from the last beat taken
+// in a discarded request's frame, or from the load of that request if it
+// comes later, to the next offered beat. The others run while a beat waits
+// for a request that cannot load, for want of a descriptor or because
+// CONTROL.pause is 1, until the next descriptor beat, the write that clears
+// pause or a reset. That beat is a pix_tuser beat that ended
+// an open frame and waits in the skid buffer, or a pix_tuser beat offered
+// outside an open frame. All need every earlier request to have sent its
+// last output beat.
 module gate_gap #(
     parameter int RESET_CYCLES = 8
 ) (
-    input  logic clk,
-    input  logic resets_n,
-    input  logic pix_tvalid,
-    input  logic pix_tready,
-    input  logic desc_valid,
-    input  logic ten_tvalid,
-    input  logic ten_tready,
-    input  logic ten_tlast
+    input  logic        clk,
+    input  logic        resets_n,
+    input  logic        pix_tvalid,
+    input  logic        pix_tready,
+    input  logic        pix_tuser,
+    input  logic        beat_discarded,
+    input  logic        beat_open_end,
+    input  logic        desc_valid,
+    input  logic        desc_ready,
+    input  logic        desc_last,
+    input  logic        ten_tvalid,
+    input  logic        ten_tready,
+    input  logic        ten_tlast,
+    input  logic        pclk,
+    input  logic        presetn,
+    input  logic        apb_psel,
+    input  logic        apb_penable,
+    input  logic        apb_pready,
+    input  logic        apb_pwrite,
+    input  logic [11:0] apb_paddr,
+    input  logic [31:0] apb_pwdata
 );
 
     import gate_gap_state::*;
 
+    localparam int AFTER_DISCARD = 1;
+    localparam int HELD_BEAT     = 2;
+    localparam int WAITING_BEAT  = 3;
+
+    // Windows long enough for every gate to close are reported as they end,
+    // with the last cycle in which a gate was open, so that the steps of a
+    // run can be told apart in its log.
+    localparam int REPORT_CYCLES = 16;
+
     logic   reset_seen = 1'b0;
     logic   ready_seen = 1'b1;
     longint ready_first = -1;
     longint ready_last  = -1;
 
+    // A descriptor is in flight from its first offered beat to its queue
+    // write, two edges after its last beat. A last output beat in that time
+    // starts the gap at the edge of the write instead, with cycle 0 after it.
+    int     descriptor_beat = 0;
+    int     write_edges = 0;
+    bit     in_flight;
+    bit     gap_waiting = 1'b0;
+    int     deferred = 0;
+
+    // Requests seen at the ports
+    int     descriptors = 0;
+    int     frames = 0;
+    int     good_frames = 0;
+    int     completed = 0;
+    bit     discard_waiting = 1'b0;
+    int     late_loads = 0;
+    bit     frame_left_open = 1'b0;
+    bit     held_good = 1'b0;
+    bit     held_waiting = 1'b0;
+    int     window_kind = 0;
+    realtime window_start;
+    int     report_window = -1;
+    int     report_kind;
+    longint report_cycles;
+    realtime report_start;
+
+    // CONTROL.pause as written on the APB side
+    bit     pause = 1'b0;
+    bit     pause_cleared = 1'b0;
+
+    always @(posedge pclk) begin
+        if (presetn !== 1'b1) begin
+            pause = 1'b0;
+        end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
+                     && apb_pwrite === 1'b1 && apb_paddr == 12'h004) begin
+            if (pause && apb_pwdata[0] !== 1'b1) begin
+                pause_cleared = 1'b1;
+            end
+            pause = apb_pwdata[0] === 1'b1;
+        end
+    end
+
     always @(posedge clk) begin
+        bit offered;
+        bit last_beat;
+        bit pixel_taken;
+        bit frame_ended;
+        bit held_start;
+        bit waiting_start;
+        bit discard_start;
+        bit loaded;
+        bit window_ended;
+        int outstanding;
+
+        if (report_window >= 0) begin
+            $display("WINDOW %0d %s from %0.3f ns, %0d cycles, %s", report_window,
+                     report_kind == AFTER_DISCARD ? "after a discarded request"
+                     : report_kind == HELD_BEAT ? "beat held without its request"
+                     : "beat offered without its request", report_start, report_cycles,
+                     window_latest.exists(report_window)
+                     ? $sformatf("last open in cycle %0d: %s", window_latest[report_window],
+                                 window_latest_gate[report_window])
+                     : "no gate open");
+            report_window = -1;
+        end
+
+        offered     = pix_tvalid === 1'b1 || desc_valid === 1'b1;
+        last_beat   = ten_tvalid === 1'b1 && ten_tready === 1'b1 && ten_tlast === 1'b1;
+        pixel_taken = pix_tvalid === 1'b1 && pix_tready === 1'b1;
+        frame_ended = pixel_taken && pix_tuser === 1'b1 && frame_left_open;
+        loaded      = load_enable && load_clock_enable;
+
+        if (resets_n !== 1'b1) begin
+            descriptor_beat = 0;
+            write_edges = 0;
+            descriptors = 0;
+            frames = 0;
+            good_frames = 0;
+            completed = 0;
+            frame_left_open = 1'b0;
+            held_waiting = 1'b0;
+        end else begin
+            if (write_edges > 0) begin
+                write_edges--;
+            end
+            if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
+                if (desc_last === 1'b1 || descriptor_beat == 7) begin
+                    descriptor_beat = 0;
+                    write_edges = 2;
+                    descriptors++;
+                end else begin
+                    descriptor_beat++;
+                end
+            end
+            if (last_beat) begin
+                completed++;
+            end
+            if (pixel_taken) begin
+                if (pix_tuser === 1'b1) begin
+                    frames++;
+                    good_frames += beat_discarded ? 0 : 1;
+                end
+                frame_left_open = beat_open_end;
+            end
+        end
+        in_flight = desc_valid === 1'b1 || descriptor_beat != 0 || write_edges != 0;
+        outstanding = good_frames - completed;
+
+        // Beat held without its request: wait for the requests before it
+        held_start = 1'b0;
+        if (resets_n === 1'b1 && frame_ended) begin
+            held_good = !beat_discarded;
+            held_waiting = 1'b1;
+        end
+        if (held_waiting && outstanding - (held_good ? 1 : 0) == 0) begin
+            held_waiting = 1'b0;
+            held_start = (descriptors < frames || pause) && !in_flight;
+        end
+
+        // Beat offered without its request, which waits on the port
+        waiting_start = resets_n === 1'b1 && window_kind == 0 && !held_waiting && !frame_left_open
+                        && pix_tvalid === 1'b1 && pix_tuser === 1'b1 && !pixel_taken
+                        && outstanding == 0 && !in_flight
+                        && (descriptors <= frames || pause);
+
+        // Discarded frame whose request is not loaded yet. A one-beat frame
+        // whose pix_tuser beat ended the frame before it is taken into the
+        // skid buffer ahead of its load, so the window waits for the edge
+        // that takes its frame command. Every other beat is taken after the
+        // load of its request.
+        discard_start = 1'b0;
+        if (resets_n !== 1'b1 || offered) begin
+            discard_waiting = 1'b0;
+        end
+        if (discard_waiting && loaded) begin
+            discard_waiting = 1'b0;
+            discard_start = 1'b1;
+            late_loads++;
+        end
+        if (resets_n === 1'b1 && pixel_taken && beat_discarded && outstanding == 0 && !in_flight) begin
+            discard_waiting = frame_ended;
+            discard_start = !frame_ended;
+        end
+
+        // Windows. One that ends at an edge can be followed by another
+        // that starts at the same edge.
+        window_ended = 1'b0;
+        if (resets_n !== 1'b1) begin
+            if (window_kind != 0 && window_cycle + 1 >= REPORT_CYCLES) begin
+                report_window = windows;
+                report_kind = window_kind;
+                report_cycles = window_cycle + 1;
+                report_start = window_start;
+            end
+            in_window <= 1'b0;
+            window_offer_cycle <= -1;
+            window_kind = 0;
+        end else if (window_kind != 0 && (desc_valid === 1'b1 || pause_cleared
+                                          || (window_kind == AFTER_DISCARD && pix_tvalid === 1'b1))) begin
+            window_ended = 1'b1;
+            if (window_cycle + 1 >= REPORT_CYCLES) begin
+                report_window = windows;
+                report_kind = window_kind;
+                report_cycles = window_cycle + 1;
+                report_start = window_start;
+            end
+            in_window <= 1'b0;
+            window_end <= window_cycle;
+            window_offer_cycle <= window_kind == AFTER_DISCARD && !pause_cleared ? 0 : -1;
+            window_kind = 0;
+        end
+        if (resets_n === 1'b1 && held_start) begin
+            in_window <= 1'b1;
+            window_cycle <= 0;
+            windows <= windows + 1;
+            window_offer_cycle <= -1;
+            window_kind = HELD_BEAT;
+            window_start = $realtime;
+        end else if (discard_start) begin
+            in_window <= 1'b1;
+            window_cycle <= 0;
+            windows <= windows + 1;
+            window_offer_cycle <= -1;
+            window_kind = AFTER_DISCARD;
+            window_start = $realtime;
+        end else if (waiting_start) begin
+            in_window <= 1'b1;
+            window_cycle <= 0;
+            windows <= windows + 1;
+            window_offer_cycle <= -1;
+            window_kind = WAITING_BEAT;
+            window_start = $realtime;
+        end else if (!window_ended) begin
+            window_cycle <= window_cycle + 1;
+            window_offer_cycle <= window_offer_cycle < 0 ? -1 : window_offer_cycle + 1;
+        end
+        pause_cleared = 1'b0;
+
+        // Gaps
         if (resets_n !== 1'b1) begin
             in_gap      <= 1'b0;
             reset_seen  <= 1'b1;
             offer_cycle <= -1;
-        end else if (pix_tvalid === 1'b1 || desc_valid === 1'b1) begin
+            gap_waiting = 1'b0;
+        end else if (offered) begin
+            if (in_gap) begin
+                gap_end <= gap_cycle;
+            end
             in_gap      <= 1'b0;
             offer_cycle <= in_gap ? 0 : (offer_cycle < 0 ? -1 : offer_cycle + 1);
-        end else if (reset_seen || (ten_tvalid === 1'b1 && ten_tready === 1'b1 && ten_tlast === 1'b1)) begin
+            gap_waiting = 1'b0;
+        end else if (!reset_seen && (gap_waiting || last_beat) && (in_flight || outstanding != 0)) begin
+            if (!gap_waiting && outstanding == 0) begin
+                deferred++;
+            end
+            gap_waiting = outstanding == 0;
+            gap_cycle   <= gap_cycle + 1;
+            offer_cycle <= offer_cycle < 0 ? -1 : offer_cycle + 1;
+        end else if (reset_seen || ((gap_waiting || last_beat) && window_kind != HELD_BEAT)) begin
             in_gap      <= 1'b1;
             reset_seen  <= 1'b0;
             gap_cycle   <= reset_seen ? -RESET_CYCLES : 0;
             gaps        <= gaps + 1;
             offer_cycle <= -1;
+            gap_waiting = 1'b0;
         end else begin
             gap_cycle   <= gap_cycle + 1;
             offer_cycle <= offer_cycle < 0 ? -1 : offer_cycle + 1;
@@ -76,8 +351,15 @@ module gate_gap #(
         end
     end
 
+    // Without both probes no discarded-frame gap could start at a load
     final begin
+        if (load_probes != 2) begin
+            $error("found %0d of the 2 pixel_input gates that show a frame command load", load_probes);
+        end
         $display("GAPS %0d", gaps);
+        $display("WINDOWS %0d", windows);
+        $display("DEFERRED %0d", deferred);
+        $display("DISCARDED FRAMES STARTED AT THEIR LOAD %0d", late_loads);
         $display("READY after an offer from %0d to %0d cycles", ready_first, ready_last);
     end
 
@@ -90,8 +372,10 @@ endmodule
 // Bound into every clock gate cell. The gate counts as open on each edge of
 // its clock input with the enable at 1, which is an edge that it passes. A
 // stage gate below a closed unit gate therefore counts as closed. The probe
-// keeps the last gap cycle in which the gate was open, and the first cycle
-// after an offer in which it was.
+// keeps the last gap or window cycle in which the gate was open, and the
+// first cycle after an offer in which it was. A gate still open in the last
+// cycle of a short gap has not closed, so its opening after that gap is not
+// counted.
 module gate_probe (
     input  logic CLK,
     input  logic ENA
@@ -103,6 +387,41 @@ module gate_probe (
     longint first_open = -1;
     longint open_late  = 0;
     int     opened_gap = 0;
+    int     open_gap   = -1;
+    longint open_cycle = -1;
+
+    longint window_last_open  = -1;
+    longint window_first_open = -1;
+    int     window_opened     = 0;
+    int     open_window       = -1;
+    longint open_window_cycle = -1;
+
+    // The pass-through stages follow the write-back bus and are not judged
+    string  name;
+    bit     reported;
+
+    bit     load_gate;
+    bit     load_clock_gate;
+
+    initial begin
+        name = gate_path($sformatf("%m"));
+        reported = name.len() < 14 || name.substr(0, 13) != "u_bus_pipeline";
+        load_gate = name == "u_pixel_input.u_pending_gate";
+        load_clock_gate = name == "u_pixel_input.u_unit_gate";
+        load_probes += load_gate || load_clock_gate ? 1 : 0;
+    end
+
+    // The pending gate's enable is the frame command handshake outside reset.
+    // Both enables are read by the gap tracking at the clock edge, which
+    // avoids a race with this probe's own edge on the gated clock.
+    always @(ENA) begin
+        if (load_gate) begin
+            load_enable = ENA === 1'b1;
+        end
+        if (load_clock_gate) begin
+            load_clock_enable = ENA === 1'b1;
+        end
+    end
 
     always @(posedge CLK) begin
         if (in_gap && ENA !== 1'b0) begin
@@ -112,18 +431,68 @@ module gate_probe (
             if (gap_cycle >= 0) begin
                 open_late++;
             end
+            open_gap = gaps;
+            open_cycle = gap_cycle;
         end
         if (!in_gap && offer_cycle >= 0 && ENA === 1'b1 && opened_gap != gaps) begin
-            if (first_open < 0 || offer_cycle < first_open) begin
+            if ((open_gap != gaps || open_cycle < gap_end)
+                && (first_open < 0 || offer_cycle < first_open)) begin
                 first_open = offer_cycle;
             end
             opened_gap = gaps;
         end
+
+        if (in_window && ENA !== 1'b0) begin
+            if (window_cycle > window_last_open) begin
+                window_last_open = window_cycle;
+            end
+            if (reported && (!window_latest.exists(windows) || window_cycle > window_latest[windows])) begin
+                window_latest[windows] = window_cycle;
+                window_latest_gate[windows] = name;
+            end
+            open_window = windows;
+            open_window_cycle = window_cycle;
+        end
+        if (!in_window && window_offer_cycle >= 0 && ENA === 1'b1 && window_opened != windows) begin
+            if ((open_window != windows || open_window_cycle < window_end)
+                && (window_first_open < 0 || window_offer_cycle < window_first_open)) begin
+                window_first_open = window_offer_cycle;
+            end
+            window_opened = windows;
+        end
+    end
+
+    final begin
+        $display("GATE %m last_open %0d first_open %0d open_cycles %0d window_last_open %0d window_first_open %0d",
+                 last_open, first_open, open_late, window_last_open, window_first_open);
+    end
+
+endmodule
+
+// ============================================================================
+// Queue read port
+// ============================================================================
+
+// Bound into the RTL's descriptor queue. Counts the reads issued while the
+// horizontal and the vertical context both want the read port.
+module queue_meet_probe (
+    input  logic clk,
+    input  logic core_reset,
+    input  logic h_wants,
+    input  logic v_wants,
+    input  logic read_issue
+);
+
+    int meets = 0;
+
+    always @(posedge clk) begin
+        if (core_reset === 1'b0 && read_issue === 1'b1 && h_wants === 1'b1 && v_wants === 1'b1) begin
+            meets++;
+        end
     end
 
     final begin
-        $display("GATE %m last_open %0d first_open %0d open_cycles %0d",
-                 last_open, first_open, open_late);
+        $display("FIGURE load_meets %0d", meets);
     end
 
 endmodule
@@ -137,14 +506,27 @@ module gate_bench;
     bufflehead_rsz_tb bench ();
 
     gate_gap gap (
-        .clk        (bench.clk),
-        .resets_n   (bench.rst_n & bench.presetn),
-        .pix_tvalid (bench.pix_tvalid),
-        .pix_tready (bench.pix_tready),
-        .desc_valid (bench.desc_valid),
-        .ten_tvalid (bench.ten_tvalid),
-        .ten_tready (bench.ten_tready),
-        .ten_tlast  (bench.ten_tlast)
+        .clk            (bench.clk),
+        .resets_n       (bench.rst_n & bench.presetn),
+        .pix_tvalid     (bench.pix_tvalid),
+        .pix_tready     (bench.pix_tready),
+        .pix_tuser      (bench.pix_tuser),
+        .beat_discarded (bench.pixel_discarded),
+        .beat_open_end  (bench.pixel_open_end),
+        .desc_valid     (bench.desc_valid),
+        .desc_ready     (bench.desc_ready),
+        .desc_last      (bench.desc_last),
+        .ten_tvalid     (bench.ten_tvalid),
+        .ten_tready     (bench.ten_tready),
+        .ten_tlast      (bench.ten_tlast),
+        .pclk           (bench.pclk),
+        .presetn        (bench.presetn),
+        .apb_psel       (bench.apb_psel),
+        .apb_penable    (bench.apb_penable),
+        .apb_pready     (bench.apb_pready),
+        .apb_pwrite     (bench.apb_pwrite),
+        .apb_paddr      (bench.apb_paddr),
+        .apb_pwdata     (bench.apb_pwdata)
     );
 
 endmodule
