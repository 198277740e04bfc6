// ----------------------------------------------------------------------------
// pixel_input.sv    Source pixel stream slave and frame tracking
// ----------------------------------------------------------------------------

module pixel_input (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         wake,
    output logic         wake_out,

    input  logic [255:0] pix_tdata,
    input  logic         pix_tvalid,
    output logic         pix_tready,
    input  logic         pix_tlast,
    input  logic         pix_tuser,

    input  logic         frame_valid,
    output logic         frame_ready,
    input  logic [12:0]  frame_width,
    input  logic [12:0]  frame_height,
    input  logic [12:0]  roi_x,
    input  logic [12:0]  roi_y,
    input  logic [12:0]  roi_width,
    input  logic [12:0]  roi_height,
    input  logic         frame_discard,
    output logic         frame_offered,

    input  logic         row_valid,
    input  logic         row_needed,
    output logic         row_ready,

    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [191:0] beat_data,
    output logic         beat_row_end,

    output logic         stream_error
);

    localparam int FIFO_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic       unit_enable;
    logic       unit_clk;
    logic       pending_valid;
    logic       command_valid;
    logic [1:0] skid_count;
    logic [2:0] fifo_count;
    logic       busy;
    logic       discard_idle;

    // A beat held with no frame command waits asleep, because pix_tready is
    // 0 until the sequencer wakes the unit with the next command.
    assign busy = frame_valid | row_valid | pending_valid | (command_valid & ~discard_idle)
                | (fifo_count != 3'd0);

    // wake_out is clocked ahead of the gate so that it does not lag wake by
    // the extra cycle the gate takes to open.
    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | busy;
        wake_out    <= ~core_reset & (wake | busy);
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Next frame command
    // ------------------------------------------------------------------------

    // The sequencer is placed far from this unit, so its frame command is
    // taken into a local register as it stands and used from there.
    logic        frame_load;
    logic        command_load;
    logic        pending_valid_next;
    logic        pending_clk;

    logic        pending_discard;
    logic [12:0] pending_width;
    logic [12:0] pending_height;
    logic        pending_single_row;
    logic [12:0] pending_roi_x;
    logic [12:0] pending_roi_y;
    logic [12:0] pending_roi_width;
    logic [12:0] pending_roi_height;

    assign frame_load         = frame_valid & frame_ready;
    assign command_load       = pending_valid & ~command_valid;
    assign pending_valid_next = frame_load | (pending_valid & ~command_load);

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
            frame_ready   <= 1'b0;
        end else begin
            pending_valid <= pending_valid_next;
            frame_ready   <= ~pending_valid_next;
        end
    end

    clock_gate u_pending_gate (
        .clk         (unit_clk),
        .enable      (core_reset | frame_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_discard    <= frame_discard;
        pending_width      <= frame_width;
        pending_height     <= frame_height;
        pending_single_row <= frame_height[12:1] == 12'd0;
        pending_roi_x      <= roi_x;
        pending_roi_y      <= roi_y;
        pending_roi_width  <= roi_width;
        pending_roi_height <= roi_height;
    end

    // ------------------------------------------------------------------------
    // Frame command
    // ------------------------------------------------------------------------

    logic        command_close;
    logic        command_valid_next;
    logic        command_gate_enable;
    logic        command_clk;

    logic        discard;
    logic [9:0]  last_frame_beat;
    logic [7:0]  last_beat_slots;
    logic [12:0] last_row;
    logic        single_row;
    logic [9:0]  first_beat;
    logic [9:0]  last_roi_beat;
    logic        single_roi_beat;
    logic [12:0] roi_first_row;
    logic [12:0] roi_last_row;

    // Limits of the next command
    logic [9:0]  next_last_frame_beat;
    logic [9:0]  next_first_beat;
    logic [9:0]  next_last_roi_beat;
    logic [2:0]  width_low;

    assign next_last_frame_beat = 10'((pending_width - 13'd1) >> 3);
    assign next_first_beat      = pending_roi_x[12:3];
    assign next_last_roi_beat   = 10'((pending_roi_x + pending_roi_width - 13'd1) >> 3);
    assign width_low            = pending_width[2:0] - 3'd1;

    assign command_valid_next = command_load | (command_valid & ~command_close);

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            command_valid       <= 1'b0;
            command_gate_enable <= 1'b1;
        end else begin
            command_valid       <= command_valid_next;
            command_gate_enable <= ~command_valid_next;
        end
    end

    clock_gate u_command_gate (
        .clk         (unit_clk),
        .enable      (command_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        discard         <= pending_discard;
        last_frame_beat <= next_last_frame_beat;
        last_row        <= pending_height - 13'd1;
        single_row      <= pending_single_row;
        first_beat      <= next_first_beat;
        last_roi_beat   <= next_last_roi_beat;
        single_roi_beat <= next_first_beat == next_last_roi_beat;
        roi_first_row   <= pending_roi_y;
        roi_last_row    <= pending_roi_y + pending_roi_height - 13'd1;
        for (int slot = 0; slot < 8; slot++) begin
            last_beat_slots[slot] <= (3'(slot) <= width_low);
        end
    end

    // ------------------------------------------------------------------------
    // Port frame tracking
    // ------------------------------------------------------------------------

    // The port follows frame boundaries on the handshake itself, so that
    // pix_tready falls right after the beat that closes a frame and no beat
    // of the next frame is taken before its command is held.
    logic        port_open;
    logic        port_done;
    logic [12:0] port_rows;
    logic [12:0] row_count;
    logic        prior_accept;
    logic        prior_user;
    logic        prior_last;
    logic        accept;
    logic        on_last_row;
    logic        row_close;
    logic        single_close;
    logic        port_close;
    logic        port_load_close;
    logic        port_open_next;
    logic        port_done_next;
    logic        skid_full_next;
    logic        skid_pop;
    logic        ready_next;

    // The row count trails the port by one beat, and the handshake bits enter
    // the terms below last, because pix_tvalid, pix_tlast and pix_tuser arrive
    // late in the cycle. row_count holds the rows ended before this beat.
    always_comb begin
        if (!prior_accept) begin
            row_count = port_rows;
        end else if (prior_user) begin
            row_count = {12'd0, prior_last};
        end else begin
            row_count = port_rows + {12'd0, prior_last};
        end
    end

    // The frame of a discarded descriptor ends only at the next pix_tuser,
    // because its sizes may be zero or out of range.
    assign accept       = pix_tvalid & pix_tready;
    assign on_last_row  = row_count == last_row;
    assign row_close    = pix_tlast & on_last_row & ~discard;
    assign single_close = pix_tlast & single_row & ~discard;
    assign port_close   = accept & (pix_tuser ? port_open | single_close : port_open & row_close);

    // A frame opened early by pix_tuser, before its command arrived, may
    // already be complete when that command is loaded.
    assign port_load_close = command_load & port_open & ~pending_discard & (row_count != 13'd0)
                           & pending_single_row;

    always_comb begin
        if (port_load_close) begin
            port_open_next = 1'b0;
        end else if (!accept) begin
            port_open_next = port_open;
        end else if (pix_tuser) begin
            port_open_next = port_open | ~single_close;
        end else begin
            port_open_next = port_open & ~row_close;
        end
    end

    always_comb begin
        if (command_load) begin
            port_done_next = port_load_close;
        end else if (command_valid_next) begin
            port_done_next = port_done | port_close;
        end else begin
            port_done_next = 1'b0;
        end
    end

    // A discarded frame waits for the next pix_tuser beat, which can be far
    // off. With no beat offered and none held, the unit sleeps and pix_tready
    // falls at the same edge, so no beat can arrive at an edge it misses.
    assign discard_idle = command_valid & discard & (skid_count == 2'd0) & ~pix_tvalid;

    assign skid_full_next = ~skid_pop & ((skid_count == 2'd2) | ((skid_count == 2'd1) & accept));
    assign ready_next     = command_valid_next & ~port_done_next & ~skid_full_next & ~discard_idle;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            port_open    <= 1'b0;
            port_done    <= 1'b0;
            port_rows    <= 13'd0;
            prior_accept <= 1'b0;
            prior_user   <= 1'b0;
            prior_last   <= 1'b0;
            pix_tready   <= 1'b0;
        end else begin
            port_open    <= port_open_next;
            port_done    <= port_done_next;
            port_rows    <= row_count;
            prior_accept <= accept;
            prior_user   <= pix_tuser;
            prior_last   <= pix_tlast;
            pix_tready   <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Frame offer
    // ------------------------------------------------------------------------

    // A beat waiting outside an open frame, or held in the skid buffer with
    // no command, is what lets the sequencer load the next request. The flag
    // runs on the free clock because the unit clock is stopped between frames.
    // A beat that belongs to a command already on its way or held, whose frame
    // has not yet opened, must not load a second request.
    logic frame_claimed;

    assign frame_claimed = frame_valid | pending_valid | (command_valid & ~port_done);

    always_ff @(posedge clk) begin
        frame_offered <= ~core_reset & ~frame_claimed
                       & ((pix_tvalid & ~port_open) | ((skid_count != 2'd0) & ~command_valid));
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic                  skid_write;
    logic                  skid_read;
    logic                  skid_write_next;
    logic [1:0]            skid_gate_enable;
    logic [193:0]          skid_entry [2];
    logic [191:0]          port_pixels;

    // Byte 3 of every 32-bit pixel slot is padding.
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0]          port_word;
    // verilator lint_on UNUSEDSIGNAL

    assign port_word = pix_tdata;

    for (genvar slot = 0; slot < 8; slot++) begin : g_port_slot
        assign port_pixels[24*slot +: 24] = port_word[32*slot +: 24];
    end

    assign skid_write_next = skid_write ^ accept;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            skid_count       <= 2'd0;
            skid_write       <= 1'b0;
            skid_read        <= 1'b0;
            skid_gate_enable <= '1;
        end else begin
            skid_count <= skid_count + {1'b0, accept} - {1'b0, skid_pop};
            skid_write <= skid_write_next;
            skid_read  <= skid_read ^ skid_pop;
            for (int entry = 0; entry < 2; entry++) begin
                skid_gate_enable[entry] <= ready_next & (skid_write_next == 1'(entry));
            end
        end
    end

    // Each entry is clocked only while it is the free entry and the port is
    // ready, and then takes the port word whether or not pix_tvalid is set.
    for (genvar entry = 0; entry < 2; entry++) begin : g_skid
        logic         entry_clk;
        logic [193:0] stored;

        clock_gate u_gate (
            .clk         (unit_clk),
            .enable      (skid_gate_enable[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {pix_tuser, pix_tlast, port_pixels};
        end

        assign skid_entry[entry] = stored;
    end

    logic         head_valid;
    logic [191:0] head_data;
    logic         head_last;
    logic         head_user;

    assign head_valid = skid_count != 2'd0;
    assign {head_user, head_last, head_data} = skid_entry[skid_read];

    // ------------------------------------------------------------------------
    // Row decisions
    // ------------------------------------------------------------------------

    logic       decision_push;
    logic       decision_pop;
    logic [1:0] decision_count;
    logic [1:0] decision_count_next;
    logic       decision_slot;
    logic [1:0] decision_needed;
    logic       decision_present;
    logic       decision_head;

    assign decision_push       = row_valid & row_ready;
    assign decision_count_next = decision_count + {1'b0, decision_push} - {1'b0, decision_pop};
    assign decision_present    = decision_count != 2'd0;
    assign decision_head       = decision_needed[0];
    assign decision_slot       = decision_count[0] & ~decision_pop;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            decision_count <= 2'd0;
            row_ready      <= 1'b0;
        end else begin
            decision_count <= decision_count_next;
            row_ready      <= decision_count_next != 2'd2;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (decision_pop) begin
            decision_needed[0] <= decision_needed[1];
        end
        if (decision_push) begin
            decision_needed[decision_slot] <= row_needed;
        end
    end

    // ------------------------------------------------------------------------
    // Frame state machine
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        ROW_HOLD,
        ROW_JUMP,
        ROW_STEP,
        ROW_CLEAR
    } row_move_t;

    typedef enum logic [1:0] {
        BEAT_HOLD,
        BEAT_CLEAR,
        BEAT_STEP,
        BEAT_FIRST_STEP
    } beat_move_t;

    logic        frame_open;
    logic [12:0] row;
    logic [9:0]  beat;
    logic        row_kept;
    logic        tail_drop;
    logic        frame_error;
    logic        filling_row;
    logic        filling_frame;

    // Each position flag equals a compare of row or beat with the limits of
    // the command held, so the state machine sees no magnitude compare.
    logic        row_below;
    logic        row_above;
    logic        row_last;
    logic        beat_zero;
    logic        beat_from_first;
    logic        beat_to_last_roi;
    logic        beat_last_roi;
    logic        beat_last_frame;

    logic        fifo_room;
    logic        roi_row;
    logic        row_begin;
    logic        needed;
    logic        decision_wait;
    logic        fill_last;
    logic        beat_push;
    logic        fill_push;
    logic        early_last;
    logic        missing_last;

    logic        push;
    logic        stray;
    logic        error_event;
    logic        row_done;
    row_move_t   row_move;
    beat_move_t  beat_move;
    logic        frame_open_next;
    logic        row_kept_next;
    logic        tail_drop_next;
    logic        filling_row_next;
    logic        filling_frame_next;

    assign fifo_room     = fifo_count != 3'(FIFO_DEPTH);
    assign roi_row       = ~discard & ~row_below & ~row_above;
    assign row_begin     = beat_zero & ~tail_drop;
    assign needed        = row_begin ? decision_head : row_kept;
    assign decision_wait = row_begin & roi_row & ~decision_present;
    assign beat_push     = roi_row & needed & ~tail_drop & beat_from_first & beat_to_last_roi;
    assign early_last    = head_last & ~tail_drop & ~beat_last_frame;
    assign missing_last  = ~head_last & ~tail_drop & beat_last_frame;

    // Zero fill runs from the later of beat and first_beat, which never lies
    // beyond last_roi_beat in a request that is not discarded.
    assign fill_push = needed & (~beat_from_first | beat_to_last_roi);
    assign fill_last = beat_from_first ? beat_last_roi : single_roi_beat;

    always_comb begin
        skid_pop           = 1'b0;
        decision_pop       = 1'b0;
        push               = 1'b0;
        stray              = 1'b0;
        error_event        = 1'b0;
        row_done           = 1'b0;
        command_close      = 1'b0;
        row_move           = ROW_HOLD;
        beat_move          = BEAT_HOLD;
        frame_open_next    = frame_open;
        row_kept_next      = row_kept;
        tail_drop_next     = tail_drop;
        filling_row_next   = filling_row;
        filling_frame_next = filling_frame;

        if (!command_valid) begin
            // Beats wait in the skid buffer for the next command
        end else if (filling_frame && (discard || row_above)) begin
            command_close = 1'b1;
        end else if (filling_frame && row_below) begin
            row_move       = ROW_JUMP;
            beat_move      = BEAT_CLEAR;
            tail_drop_next = 1'b0;
        end else if (filling_frame && tail_drop) begin
            row_done = 1'b1;
        end else if (filling_row || filling_frame) begin

            // Zero fill of missing beats and rows
            if (!decision_wait && (!fill_push || fifo_room)) begin
                if (row_begin) begin
                    decision_pop  = 1'b1;
                    row_kept_next = decision_head;
                end
                if (fill_push) begin
                    push      = 1'b1;
                    row_done  = fill_last;
                    beat_move = beat_from_first ? BEAT_STEP : BEAT_FIRST_STEP;
                end else begin
                    row_done = 1'b1;
                end
            end

        end else if (!head_valid) begin
            // Waiting for a beat
        end else if (!frame_open && !head_user) begin
            skid_pop = 1'b1;
            stray    = 1'b1;
        end else if (frame_open && head_user) begin
            filling_frame_next = 1'b1;
            error_event        = ~discard;
        end else if (discard) begin
            skid_pop        = 1'b1;
            frame_open_next = 1'b1;
        end else if (!decision_wait && (!beat_push || fifo_room)) begin

            // Beat inside the frame, or the beat that opens it
            skid_pop        = 1'b1;
            frame_open_next = 1'b1;
            push            = beat_push;
            error_event     = early_last | missing_last;
            if (row_begin && roi_row) begin
                decision_pop  = 1'b1;
                row_kept_next = decision_head;
            end
            if (head_last && early_last && roi_row && needed && beat_to_last_roi && !beat_last_roi) begin
                filling_row_next = 1'b1;
                beat_move        = BEAT_STEP;
            end else if (head_last) begin
                row_done = 1'b1;
            end else if (missing_last) begin
                tail_drop_next = 1'b1;
            end else if (!tail_drop) begin
                beat_move = BEAT_STEP;
            end

        end

        // Row end, and frame end after the last row
        if (row_done && filling_frame) begin
            row_move       = ROW_STEP;
            beat_move      = BEAT_CLEAR;
            tail_drop_next = 1'b0;
        end else if (row_done && row_last) begin
            command_close = 1'b1;
        end else if (row_done) begin
            row_move         = ROW_STEP;
            beat_move        = BEAT_CLEAR;
            tail_drop_next   = 1'b0;
            filling_row_next = 1'b0;
        end

        if (command_close) begin
            frame_open_next    = 1'b0;
            row_move           = ROW_CLEAR;
            beat_move          = BEAT_CLEAR;
            tail_drop_next     = 1'b0;
            filling_row_next   = 1'b0;
            filling_frame_next = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Row and beat position
    // ------------------------------------------------------------------------

    // The flags of the next position are formed beside the state machine
    // from the registers alone, and the moves only select among them.
    logic [12:0] row_next;
    logic [12:0] row_step;
    logic        row_below_next;
    logic        row_above_next;
    logic        row_last_next;
    logic [9:0]  beat_next;
    logic [9:0]  beat_step;
    logic [9:0]  first_step;
    logic        beat_zero_next;
    logic        beat_from_first_next;
    logic        beat_to_last_roi_next;
    logic        beat_last_roi_next;
    logic        beat_last_frame_next;

    assign row_step   = row + 13'd1;
    assign beat_step  = beat + 10'd1;
    assign first_step = first_beat + 10'd1;

    always_comb begin
        row_next       = row;
        row_below_next = row_below;
        row_above_next = row_above;
        row_last_next  = row_last;
        if (command_load) begin
            row_next       = 13'd0;
            row_below_next = pending_roi_y != 13'd0;
            row_above_next = 1'b0;
            row_last_next  = pending_single_row;
        end else begin
            case (row_move)
                ROW_JUMP: begin
                    row_next       = roi_first_row;
                    row_below_next = 1'b0;
                    row_above_next = 1'b0;
                    row_last_next  = roi_first_row == last_row;
                end
                ROW_STEP: begin
                    row_next       = row_step;
                    row_below_next = row_below & (row_step != roi_first_row);
                    row_above_next = row_above | (row == roi_last_row);
                    row_last_next  = row_step == last_row;
                end
                ROW_CLEAR: begin
                    row_next       = 13'd0;
                    row_below_next = roi_first_row != 13'd0;
                    row_above_next = 1'b0;
                    row_last_next  = single_row;
                end
                default: begin
                end
            endcase
        end
    end

    always_comb begin
        beat_next             = beat;
        beat_zero_next        = beat_zero;
        beat_from_first_next  = beat_from_first;
        beat_to_last_roi_next = beat_to_last_roi;
        beat_last_roi_next    = beat_last_roi;
        beat_last_frame_next  = beat_last_frame;
        if (command_load) begin
            beat_next             = 10'd0;
            beat_zero_next        = 1'b1;
            beat_from_first_next  = next_first_beat == 10'd0;
            beat_to_last_roi_next = 1'b1;
            beat_last_roi_next    = next_last_roi_beat == 10'd0;
            beat_last_frame_next  = next_last_frame_beat == 10'd0;
        end else begin
            case (beat_move)
                BEAT_CLEAR: begin
                    beat_next             = 10'd0;
                    beat_zero_next        = 1'b1;
                    beat_from_first_next  = first_beat == 10'd0;
                    beat_to_last_roi_next = 1'b1;
                    beat_last_roi_next    = last_roi_beat == 10'd0;
                    beat_last_frame_next  = last_frame_beat == 10'd0;
                end
                BEAT_STEP: begin
                    beat_next             = beat_step;
                    beat_zero_next        = 1'b0;
                    beat_from_first_next  = beat_from_first | (beat_step == first_beat);
                    beat_to_last_roi_next = beat_to_last_roi & ~beat_last_roi;
                    beat_last_roi_next    = beat_step == last_roi_beat;
                    beat_last_frame_next  = beat_step == last_frame_beat;
                end
                BEAT_FIRST_STEP: begin
                    beat_next             = first_step;
                    beat_zero_next        = 1'b0;
                    beat_from_first_next  = 1'b1;
                    beat_to_last_roi_next = ~single_roi_beat;
                    beat_last_roi_next    = first_step == last_roi_beat;
                    beat_last_frame_next  = first_step == last_frame_beat;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            frame_open       <= 1'b0;
            row              <= 13'd0;
            beat             <= 10'd0;
            row_below        <= 1'b0;
            row_above        <= 1'b0;
            row_last         <= 1'b0;
            beat_zero        <= 1'b0;
            beat_from_first  <= 1'b0;
            beat_to_last_roi <= 1'b0;
            beat_last_roi    <= 1'b0;
            beat_last_frame  <= 1'b0;
            row_kept         <= 1'b0;
            tail_drop        <= 1'b0;
            frame_error      <= 1'b0;
            filling_row      <= 1'b0;
            filling_frame    <= 1'b0;
            stream_error     <= 1'b0;
        end else begin
            frame_open       <= frame_open_next;
            row              <= row_next;
            beat             <= beat_next;
            row_below        <= row_below_next;
            row_above        <= row_above_next;
            row_last         <= row_last_next;
            beat_zero        <= beat_zero_next;
            beat_from_first  <= beat_from_first_next;
            beat_to_last_roi <= beat_to_last_roi_next;
            beat_last_roi    <= beat_last_roi_next;
            beat_last_frame  <= beat_last_frame_next;
            row_kept         <= row_kept_next;
            tail_drop        <= tail_drop_next;
            frame_error      <= (frame_error | error_event) & ~command_close;
            filling_row      <= filling_row_next;
            filling_frame    <= filling_frame_next;
            stream_error     <= stray | (error_event & ~frame_error);
        end
    end

    // ------------------------------------------------------------------------
    // Beat FIFO
    // ------------------------------------------------------------------------

    logic                  pop;
    logic                  filling;
    logic [1:0]            fifo_write;
    logic [1:0]            fifo_read;
    logic [1:0]            fifo_write_next;
    logic [2:0]            fifo_count_next;
    logic [FIFO_DEPTH-1:0] fifo_gate_enable;
    logic [192:0]          fifo_entry [FIFO_DEPTH];
    logic [191:0]          push_data;
    logic                  push_row_end;
    logic [191:0]          slot_mask;

    // A push while a fill flag is set always comes from the zero fill, so the
    // entry data is formed from registers without waiting for the push.
    assign filling      = filling_row | filling_frame;
    assign push_row_end = filling ? fill_last : beat_last_roi;

    // Slots beyond the frame width are cleared on the last beat of a row.
    for (genvar slot = 0; slot < 8; slot++) begin : g_push_slot
        assign slot_mask[24*slot +: 24] = {24{~filling & (last_beat_slots[slot] | ~beat_last_frame)}};
    end

    assign push_data       = head_data & slot_mask;
    assign pop             = beat_valid & beat_ready;
    assign fifo_write_next = fifo_write + {1'b0, push};
    assign fifo_count_next = fifo_count + {2'd0, push} - {2'd0, pop};

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            fifo_count       <= 3'd0;
            fifo_write       <= 2'd0;
            fifo_read        <= 2'd0;
            beat_valid       <= 1'b0;
            fifo_gate_enable <= '1;
        end else begin
            fifo_count <= fifo_count_next;
            fifo_write <= fifo_write_next;
            fifo_read  <= fifo_read + {1'b0, pop};
            beat_valid <= fifo_count_next != 3'd0;
            for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
                fifo_gate_enable[entry] <= (pending_valid | command_valid)
                                         & (fifo_count_next != 3'(FIFO_DEPTH))
                                         & (fifo_write_next == 2'(entry));
            end
        end
    end

    // The free entry under the write pointer takes the push data on every
    // clock it gets, so the pointer alone decides what is kept.
    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
        logic         entry_clk;
        logic [192:0] stored;

        clock_gate u_gate (
            .clk         (unit_clk),
            .enable      (fifo_gate_enable[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {push_row_end, push_data};
        end

        assign fifo_entry[entry] = stored;
    end

    assign {beat_row_end, beat_data} = fifo_entry[fifo_read];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    skid_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !accept || skid_count != 2'd2);

    fifo_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !push || fifo_room);

    // The unit sleeps with a command held, so every edge that can take a beat
    // or a sequencer command must still reach it.
    ready_clocked : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !pix_tready || unit_enable);

    command_clocked : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !(frame_valid || row_valid) || unit_enable);

    decision_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !decision_push || decision_count != 2'd2);

    decision_underflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !decision_pop || decision_present);

    // Position flags against their compares
    row_flags : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !command_valid || discard
        || (row_below == (row < roi_first_row) && row_above == (row > roi_last_row)
            && row_last == (row == last_row)));

    beat_flags : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !command_valid || discard
        || (beat_zero == (beat == 10'd0) && beat_from_first == (beat >= first_beat)
            && beat_to_last_roi == (beat <= last_roi_beat) && beat_last_roi == (beat == last_roi_beat)
            && beat_last_frame == (beat == last_frame_beat) && beat <= last_frame_beat
            && single_roi_beat == (first_beat == last_roi_beat) && first_beat <= last_roi_beat));

endmodule
