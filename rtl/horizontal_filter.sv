// ----------------------------------------------------------------------------
// horizontal_filter.sv    Source window and horizontal cubic filter
// ----------------------------------------------------------------------------

module horizontal_filter #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                 clk,
    input  logic                 core_reset,
    input  logic                 scan_en,
    input  logic                 wake,
    output logic                 wake_out,

    input  logic                 beat_valid,
    output logic                 beat_ready,
    input  logic [191:0]         beat_data,
    input  logic                 beat_row_end,

    input  logic                 hcmd_valid,
    output logic                 hcmd_ready,
    input  logic [3:0]           hcmd_window_beat,
    input  logic [3:0]           hcmd_top_beat,
    input  logic [LANES*4*5-1:0] hcmd_tap_offset,
    input  logic [LANES*6-1:0]   hcmd_phase,
    input  logic [LANES-1:0]     hcmd_lane_valid,
    input  logic [2:0]           hcmd_bank,
    input  logic [$clog2(MAX_OUT_WIDTH)-2:0] hcmd_address,
    input  logic                 hcmd_row_end,

    output logic                 write_valid,
    output logic [2:0]           write_bank,
    output logic [$clog2(MAX_OUT_WIDTH)-2:0] write_address,
    output logic [63:0]          write_data,
    output logic                 row_written
);

    localparam int TAPS      = 4;
    localparam int WINDOW    = 8;
    localparam int TAG       = 5;
    localparam int PAIR_BITS = $clog2(MAX_OUT_WIDTH) - 1;

    typedef struct packed {
        logic [3:0]              window_beat;
        logic [3:0]              top_beat;
        logic [LANES*TAPS*5-1:0] tap_offset;
        logic [LANES*6-1:0]      phase;
        logic [LANES-1:0]        lane_valid;
        logic [2:0]              bank;
        logic [PAIR_BITS-1:0]    address;
        logic                    row_end;
    } command_t;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic       unit_enable;
    logic       unit_clk;
    logic [1:0] command_count;
    logic       extract_valid;
    logic       tap_valid;
    logic       product_valid;
    logic       partial_valid;
    logic       busy;

    // Beats left in the window after a request do not keep the unit awake.
    // They are only read again after a new command or beat arrives.
    assign busy = beat_valid | hcmd_valid | (command_count != 2'd0)
                | extract_valid | tap_valid | product_valid | partial_valid
                | write_valid | row_written;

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
    // Command queue
    // ------------------------------------------------------------------------

    command_t   incoming;
    command_t   command_entry [2];
    command_t   head;
    logic       command_push;
    logic       issue;
    logic       command_write;
    logic       command_read;
    logic       command_write_next;
    logic [1:0] command_count_next;
    logic [1:0] command_gate_enable;
    logic       head_valid;

    assign incoming.window_beat = hcmd_window_beat;
    assign incoming.top_beat    = hcmd_top_beat;
    assign incoming.tap_offset  = hcmd_tap_offset;
    assign incoming.phase       = hcmd_phase;
    assign incoming.lane_valid  = hcmd_lane_valid;
    assign incoming.bank        = hcmd_bank;
    assign incoming.address     = hcmd_address;
    assign incoming.row_end     = hcmd_row_end;

    assign command_push       = hcmd_valid & hcmd_ready;
    assign command_write_next = command_write ^ command_push;
    assign command_count_next = command_count + {1'b0, command_push} - {1'b0, issue};
    assign head_valid         = command_count != 2'd0;
    assign head               = command_entry[command_read];

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            command_count       <= 2'd0;
            command_write       <= 1'b0;
            command_read        <= 1'b0;
            hcmd_ready          <= 1'b0;
            command_gate_enable <= '1;
        end else begin
            command_count <= command_count_next;
            command_write <= command_write_next;
            command_read  <= command_read ^ issue;
            hcmd_ready    <= command_count_next != 2'd2;
            for (int entry = 0; entry < 2; entry++) begin
                command_gate_enable[entry] <= (command_count_next != 2'd2) & (command_write_next == 1'(entry));
            end
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_command
        logic     entry_clk;
        command_t stored;

        clock_gate u_gate (
            .clk         (unit_clk),
            .enable      (command_gate_enable[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= incoming;
        end

        assign command_entry[entry] = stored;
    end

    // ------------------------------------------------------------------------
    // Window buffer
    // ------------------------------------------------------------------------

    // Beats are numbered by arrival, modulo 16, and beat n is kept in slot
    // n mod 8. The live beats run from window_low up to window_high.
    logic [3:0]           window_low;
    logic [3:0]           window_high;
    logic [3:0]           window_low_next;
    logic [3:0]           window_high_next;
    logic [3:0]           window_fill;
    logic [3:0]           issue_low;
    logic                 room_next;
    logic [TAG-1:0]       beat_row;
    logic [TAG-1:0]       head_row;
    logic [TAG-1:0]       head_row_next;
    logic                 row_issue;
    logic [TAG-1:0]       lag_same_row;
    logic [TAG-1:0]       lag_next_row;
    logic                 accept;
    logic                 discard;
    logic [WINDOW-1:0]    row_slot;
    logic [3:0]           row_end_low;
    logic [WINDOW-1:0]    slot_gate_enable;
    logic [191:0]         slot_data [WINDOW];
    logic [TAG-1:0]       slot_row [WINDOW];

    assign window_fill   = window_high - window_low;
    assign accept        = beat_valid & beat_ready;
    assign row_issue     = issue & head.row_end;
    assign head_row_next = head_row + TAG'(row_issue);

    // Beats of a row whose last command has issued are never read. Dropping
    // them on arrival lets a row with unused trailing beats pass through a
    // full window. Both lags are formed before the issue is known, and the
    // issue then selects one.
    assign lag_same_row = beat_row - head_row;
    assign lag_next_row = beat_row - head_row - TAG'(1);
    assign discard      = accept & (row_issue ? lag_next_row[TAG-1] : lag_same_row[TAG-1]);

    // The head row holds the first live slots, and a row end frees them all.
    // Each slot is tested in place, so window_low drives no rotation mux.
    always_comb begin
        row_end_low = window_low;
        for (int slot = 0; slot < WINDOW; slot++) begin
            row_slot[slot] = ({1'b0, 3'(3'(slot) - window_low[2:0])} < window_fill)
                           & (slot_row[slot] == head_row);
            row_end_low    = row_end_low + 4'(row_slot[slot]);
        end
    end

    assign window_high_next = window_high + {3'd0, accept};

    always_comb begin
        if (discard) begin
            window_low_next = window_high_next;
        end else if (row_issue) begin
            window_low_next = row_end_low;
        end else if (issue) begin
            window_low_next = head.window_beat;
        end else begin
            window_low_next = window_low;
        end
    end

    // An issue that ends a row always frees at least the entry at
    // window_low, so room for the next beat is known without row_end_low.
    assign issue_low = issue ? head.window_beat : window_low;
    assign room_next = discard | row_issue | (window_high_next - issue_low != 4'(WINDOW));

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            window_low       <= 4'd0;
            window_high      <= 4'd0;
            beat_row         <= '0;
            head_row         <= '0;
            beat_ready       <= 1'b0;
            slot_gate_enable <= '1;
        end else begin
            window_low  <= window_low_next;
            window_high <= window_high_next;
            beat_row    <= beat_row + TAG'(accept & beat_row_end);
            head_row    <= head_row_next;
            beat_ready  <= room_next;
            for (int slot = 0; slot < WINDOW; slot++) begin
                slot_gate_enable[slot] <= room_next & (window_high_next[2:0] == 3'(slot));
            end
        end
    end

    // The free slot under window_high takes the beat bus on every clock it
    // gets, so window_high alone decides what is kept.
    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
        logic           slot_clk;
        logic [191:0]   stored_data;
        logic [TAG-1:0] stored_row;

        clock_gate u_gate (
            .clk         (unit_clk),
            .enable      (slot_gate_enable[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            stored_data <= beat_data;
            stored_row  <= beat_row;
        end

        assign slot_data[slot] = stored_data;
        assign slot_row[slot]  = stored_row;
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [3:0] top_distance;

    assign top_distance = head.top_beat - window_low;
    assign issue        = head_valid & (top_distance < window_fill);

    // ------------------------------------------------------------------------
    // Window extract
    // ------------------------------------------------------------------------

    logic                    extract_gate_enable;
    logic                    extract_clk;
    logic [3*192-1:0]        extract_pixels;
    logic [LANES*TAPS*5-1:0] extract_offset;
    logic [LANES*6-1:0]      extract_phase;
    logic [LANES-1:0]        extract_lane_valid;
    logic [2:0]              extract_bank;
    logic [PAIR_BITS-1:0]    extract_address;
    logic                    extract_row_end;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            extract_valid       <= 1'b0;
            extract_gate_enable <= 1'b1;
        end else begin
            extract_valid       <= issue;
            extract_gate_enable <= command_count_next != 2'd0;
        end
    end

    clock_gate u_extract_gate (
        .clk         (unit_clk),
        .enable      (extract_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (extract_clk)
    );

    always_ff @(posedge extract_clk) begin
        for (int part = 0; part < 3; part++) begin
            extract_pixels[192*part +: 192] <= slot_data[head.window_beat[2:0] + 3'(part)];
        end
        extract_offset     <= head.tap_offset;
        extract_phase      <= head.phase;
        extract_lane_valid <= head.lane_valid;
        extract_bank       <= head.bank;
        extract_address    <= head.address;
        extract_row_end    <= head.row_end;
    end

    // ------------------------------------------------------------------------
    // Tap select and coefficients
    // ------------------------------------------------------------------------

    logic                    tap_gate_enable;
    logic                    tap_clk;
    logic [23:0]             window_pixel [24];
    logic signed [9:0]       coefficient [LANES][TAPS];
    logic [LANES-1:0]        tap_lane_valid;
    logic [2:0]              tap_bank;
    logic [PAIR_BITS-1:0]    tap_address;
    logic                    tap_row_end;

    for (genvar pixel = 0; pixel < 24; pixel++) begin : g_window_pixel
        assign window_pixel[pixel] = extract_pixels[24*pixel +: 24];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_coefficients
        coefficient_table u_coefficient_table (
            .phase (extract_phase[6*lane +: 6]),
            .c0    (coefficient[lane][0]),
            .c1    (coefficient[lane][1]),
            .c2    (coefficient[lane][2]),
            .c3    (coefficient[lane][3])
        );
    end

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            tap_valid       <= 1'b0;
            tap_gate_enable <= 1'b1;
        end else begin
            tap_valid       <= extract_valid;
            tap_gate_enable <= issue;
        end
    end

    clock_gate u_tap_gate (
        .clk         (unit_clk),
        .enable      (tap_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    // Every multiplier has operand registers of its own, so that a register
    // drives one short wire instead of ten multiplier inputs spread over the
    // product rows.
    logic [LANES-1:0][TAPS-1:0][23:0]      tap_pixel_high;
    logic [LANES-1:0][TAPS-1:0][23:0]      tap_pixel_low;
    logic [LANES-1:0][2:0][TAPS-1:0][4:0]  tap_coefficient_high;
    logic [LANES-1:0][2:0][TAPS-1:0][4:0]  tap_coefficient_low;

    always_ff @(posedge tap_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                tap_pixel_high[lane][tap] <= window_pixel[extract_offset[(lane*TAPS+tap)*5 +: 5]];
                tap_pixel_low[lane][tap]  <= window_pixel[extract_offset[(lane*TAPS+tap)*5 +: 5]];
                for (int channel = 0; channel < 3; channel++) begin
                    tap_coefficient_high[lane][channel][tap] <= coefficient[lane][tap][9:5];
                    tap_coefficient_low[lane][channel][tap]  <= coefficient[lane][tap][4:0];
                end
            end
        end
        tap_lane_valid <= extract_lane_valid;
        tap_bank       <= extract_bank;
        tap_address    <= extract_address;
        tap_row_end    <= extract_row_end;
    end

    // ------------------------------------------------------------------------
    // Short products
    // ------------------------------------------------------------------------

    // The coefficient is taken as 32 * high + low, with a signed high part
    // (bits 9:5) and an unsigned low part (bits 4:0), to keep each multiply
    // down to 8x5 bits.
    logic                                  product_gate_enable;
    logic                                  product_clk;
    logic [LANES-1:0][2:0][TAPS-1:0][12:0] product_high;
    logic [LANES-1:0][2:0][TAPS-1:0][12:0] product_low;
    logic [LANES-1:0]                      product_lane_valid;
    logic [2:0]                            product_bank;
    logic [PAIR_BITS-1:0]                  product_address;
    logic                                  product_row_end;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            product_valid       <= 1'b0;
            product_gate_enable <= 1'b1;
        end else begin
            product_valid       <= tap_valid;
            product_gate_enable <= extract_valid;
        end
    end

    clock_gate u_product_gate (
        .clk         (unit_clk),
        .enable      (product_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int channel = 0; channel < 3; channel++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    product_high[lane][channel][tap] <= 13'($signed({1'b0, tap_pixel_high[lane][tap][8*channel +: 8]})
                                                           * $signed(tap_coefficient_high[lane][channel][tap]));
                    product_low[lane][channel][tap]  <= 13'(tap_pixel_low[lane][tap][8*channel +: 8]
                                                           * tap_coefficient_low[lane][channel][tap]);
                end
            end
        end
        product_lane_valid <= tap_lane_valid;
        product_bank       <= tap_bank;
        product_address    <= tap_address;
        product_row_end    <= tap_row_end;
    end

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    logic                        partial_gate_enable;
    logic                        partial_clk;
    logic [LANES-1:0][2:0][14:0] partial_high;
    logic [LANES-1:0][2:0][14:0] partial_low;
    logic [LANES-1:0]            partial_lane_valid;
    logic [2:0]                  partial_bank;
    logic [PAIR_BITS-1:0]        partial_address;
    logic                        partial_row_end;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            partial_valid       <= 1'b0;
            partial_gate_enable <= 1'b1;
        end else begin
            partial_valid       <= product_valid;
            partial_gate_enable <= tap_valid;
        end
    end

    clock_gate u_partial_gate (
        .clk         (unit_clk),
        .enable      (partial_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int channel = 0; channel < 3; channel++) begin
                partial_high[lane][channel] <= 15'($signed(product_high[lane][channel][0]))
                                             + 15'($signed(product_high[lane][channel][1]))
                                             + 15'($signed(product_high[lane][channel][2]))
                                             + 15'($signed(product_high[lane][channel][3]));
                partial_low[lane][channel]  <= 15'(product_low[lane][channel][0])
                                             + 15'(product_low[lane][channel][1])
                                             + 15'(product_low[lane][channel][2])
                                             + 15'(product_low[lane][channel][3]);
            end
        end
        partial_lane_valid <= product_lane_valid;
        partial_bank       <= product_bank;
        partial_address    <= product_address;
        partial_row_end    <= product_row_end;
    end

    // ------------------------------------------------------------------------
    // Combine, round and saturate
    // ------------------------------------------------------------------------

    logic [LANES*30-1:0] result;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int channel = 0; channel < 3; channel++) begin
                logic signed [19:0] high_scaled;
                logic signed [15:0] low;
                logic signed [20:0] total;
                logic signed [14:0] rounded;

                high_scaled = {partial_high[lane][channel], 5'd0};
                low         = {1'b0, partial_low[lane][channel]};
                total       = 21'(high_scaled) + 21'(low) + 21'sd32;
                rounded     = 15'(total >>> 6);

                if (!partial_lane_valid[lane] || rounded < 0) begin
                    result[30*lane+10*channel +: 10] = 10'd0;
                end else if (rounded > 1023) begin
                    result[30*lane+10*channel +: 10] = 10'd1023;
                end else begin
                    result[30*lane+10*channel +: 10] = rounded[9:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer write
    // ------------------------------------------------------------------------

    logic write_gate_enable;
    logic write_clk;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            write_gate_enable <= 1'b1;
        end else begin
            write_gate_enable <= product_valid;
        end
    end

    clock_gate u_write_gate (
        .clk         (unit_clk),
        .enable      (write_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_bank    <= partial_bank;
        write_address <= partial_address;
    end

    if (LANES == 2) begin : g_pair_write
        always_ff @(posedge unit_clk) begin
            if (core_reset) begin
                write_valid <= 1'b0;
                row_written <= 1'b0;
            end else begin
                write_valid <= partial_valid;
                row_written <= partial_valid & partial_row_end;
            end
        end

        always_ff @(posedge write_clk) begin
            write_data <= {4'd0, result};
        end
    end else begin : g_single_write

        // Even pixels wait for their odd neighbour. An even pixel that ends
        // its row is written alone with zeros in the odd half.
        logic        odd;
        logic [29:0] even_pixel;

        always_ff @(posedge unit_clk) begin
            if (core_reset) begin
                write_valid <= 1'b0;
                row_written <= 1'b0;
                odd         <= 1'b0;
            end else begin
                write_valid <= partial_valid & (odd | partial_row_end);
                row_written <= partial_valid & partial_row_end;
                if (partial_valid) begin
                    odd <= ~odd & ~partial_row_end;
                end
            end
        end

        always_ff @(posedge write_clk) begin
            if (!odd) begin
                even_pixel <= result;
            end
            write_data <= odd ? {4'd0, result, even_pixel} : {34'd0, result};
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    command_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !command_push || command_count != 2'd2);

    window_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !accept || window_fill != 4'(WINDOW));

    window_order : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !issue || 4'(head.window_beat - window_low) <= top_distance);

    head_row_present : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !issue || slot_row[window_low[2:0]] == head_row);

endmodule
