// ----------------------------------------------------------------------------
// sequencer_pairs.sv    Horizontal pair commands and written-row tracking
// ----------------------------------------------------------------------------

module sequencer_pairs #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    output logic                  busy,

    input  logic                  request_valid,
    output logic                  request_take,
    input  logic [LANES*32-1:0]   request_position,
    input  logic [22:0]           request_position_step,
    input  logic [12:0]           request_column_low,
    input  logic [12:0]           request_column_high,
    input  logic [$clog2(MAX_OUT_WIDTH):0]   request_out_width,
    input  logic [$clog2(MAX_OUT_WIDTH)-1:0] request_last_command,
    input  logic [3:0]            request_first_beat,
    input  logic [3:0]            request_row_beats,

    input  logic                  needed_valid,
    output logic                  needed_ready,
    input  logic [15:0]           needed_row,
    input  logic                  needed_first,

    input  logic [15:0]           oldest_row,

    output logic                  hcmd_valid,
    input  logic                  hcmd_ready,
    output logic [3:0]            hcmd_window_beat,
    output logic [3:0]            hcmd_top_beat,
    output logic [LANES*4*5-1:0]  hcmd_tap_offset,
    output logic [LANES*6-1:0]    hcmd_phase,
    output logic [LANES-1:0]      hcmd_lane_valid,
    output logic [2:0]            hcmd_bank,
    output logic [$clog2(MAX_OUT_WIDTH)-2:0] hcmd_address,
    output logic                  hcmd_row_end,

    input  logic                  row_written,
    output logic [15:0]           written_upto
);

    localparam int WIDTH_BITS   = $clog2(MAX_OUT_WIDTH) + 1;
    localparam int COMMAND_BITS = $clog2(MAX_OUT_WIDTH);
    localparam int PAIR_BITS    = $clog2(MAX_OUT_WIDTH) - 1;
    localparam int COMMAND_WIDTH = 4 + 4 + LANES * 20 + LANES * 6 + LANES + 3 + PAIR_BITS + 1;
    localparam int WRITTEN_DEPTH = 8;

    // ------------------------------------------------------------------------
    // Stage clock gates
    // ------------------------------------------------------------------------

    logic pending_valid;
    logic spare_valid;
    logic start_valid;
    logic command_valid;
    logic column_valid;
    logic skid_valid;

    logic pending_clk;
    logic start_clk;
    logic column_clk;
    logic skid_clk;
    logic output_clk;

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (needed_valid | spare_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (pending_valid | command_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (command_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (column_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (column_valid | skid_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------------
    // Row start
    // ------------------------------------------------------------------------

    logic [15:0]  pending_row;
    logic         pending_first;
    logic [15:0]  spare_row;
    logic         spare_first;
    logic         pending_push;
    logic [15:0]  oldest_distance;
    logic         bank_free;
    logic         written_full;
    logic [3:0]   written_count;
    logic         advance;
    logic         command_row_end;

    // A row may start only while its bank holds no row that the vertical
    // side still reads, that is row - oldest_row < 8 (mod 2^16, signed).
    // The older row's last read reaches its macro two edges after
    // oldest_row moves, and a row started here reaches the macro no sooner
    // than six edges later.
    assign oldest_distance = pending_row - oldest_row;
    assign bank_free       = $signed(oldest_distance) < 16'sd8;
    assign written_full    = written_count[3];
    assign advance         = ~skid_valid;
    assign start_valid     = pending_valid & bank_free & ~written_full
                           & (~command_valid | (advance & command_row_end));
    assign request_take    = start_valid & pending_first;

    // Two entries, so that needed_ready is a register and the row walker
    // does not wait on the start condition.
    assign needed_ready    = ~spare_valid;
    assign pending_push    = needed_valid & ~spare_valid;

    always_ff @(posedge pending_clk) begin
        if (start_valid && spare_valid) begin
            pending_row   <= spare_row;
            pending_first <= spare_first;
        end else if (pending_push && (start_valid || !pending_valid)) begin
            pending_row   <= needed_row;
            pending_first <= needed_first;
        end
        if (pending_push && pending_valid && !start_valid) begin
            spare_row   <= needed_row;
            spare_first <= needed_first;
        end
    end

    // ------------------------------------------------------------------------
    // Command generator
    // ------------------------------------------------------------------------

    logic [LANES-1:0][31:0] command_position;
    logic [LANES-1:0][31:0] row_position;
    logic [22:0]  position_step;
    logic [12:0]  column_low;
    logic [12:0]  column_high;
    logic [WIDTH_BITS-1:0]   out_width;
    logic [COMMAND_BITS-1:0] last_command;
    logic [3:0]   first_beat;
    logic [3:0]   row_beats;

    logic [COMMAND_BITS-1:0] commands_left;
    logic [WIDTH_BITS-1:0]   command_pixel;
    logic [2:0]   command_bank;
    logic [3:0]   command_beat_base;
    logic [3:0]   next_row_beat;

    logic [3:0]   start_first_beat;
    logic [3:0]   start_row_beats;
    logic [COMMAND_BITS-1:0] start_last_command;

    assign command_row_end    = (commands_left == '0);
    assign start_first_beat   = pending_first ? request_first_beat   : first_beat;
    assign start_row_beats    = pending_first ? request_row_beats    : row_beats;
    assign start_last_command = pending_first ? request_last_command : last_command;

    always_ff @(posedge start_clk) begin
        if (start_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                command_position[lane] <= pending_first ? request_position[lane*32 +: 32]
                                                        : row_position[lane];
            end
            commands_left     <= start_last_command;
            command_pixel     <= '0;
            command_bank      <= pending_row[2:0];
            command_beat_base <= next_row_beat - start_first_beat;
        end else if (command_valid && advance) begin
            for (int lane = 0; lane < LANES; lane++) begin
                command_position[lane] <= command_position[lane] + {9'd0, position_step};
            end
            commands_left <= commands_left - COMMAND_BITS'(1);
            command_pixel <= command_pixel + WIDTH_BITS'(LANES);
        end

        if (request_take) begin
            for (int lane = 0; lane < LANES; lane++) begin
                row_position[lane] <= request_position[lane*32 +: 32];
            end
            position_step <= request_position_step;
            column_low    <= request_column_low;
            column_high   <= request_column_high;
            out_width     <= request_out_width;
            last_command  <= request_last_command;
            first_beat    <= request_first_beat;
            row_beats     <= request_row_beats;
        end
    end

    // ------------------------------------------------------------------------
    // Tap clamps
    // ------------------------------------------------------------------------

    // Only the low seven bits of a column reach the command (window beat mod
    // 16 and offsets inside 24 pixels), so this stage keeps the clamp
    // decisions and the low bits, and the next one builds the columns.
    logic [6:0]        column_index [LANES];
    logic [3:0]        column_below [LANES];
    logic [3:0]        column_above [LANES];
    logic [LANES-1:0][5:0] column_phase;
    logic [LANES-1:0]  column_lane_valid;
    logic [6:0]        column_low_bits;
    logic [6:0]        column_high_bits;
    logic [2:0]        column_bank;
    logic [PAIR_BITS-1:0] column_address;
    logic              column_row_end;
    logic [3:0]        column_beat_base;

    logic signed [16:0] low_distance  [LANES];
    logic signed [16:0] high_distance [LANES];

    // Positions carry roi_x, so the tap index n is already a frame column.
    // Tap k (n - 1 + k) is below column_low when n - column_low <= -k, and
    // above column_high when n - column_high >= 2 - k.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            low_distance[lane]  = $signed({{2{command_position[lane][31]}}, command_position[lane][31:17]})
                                - $signed({4'd0, column_low});
            high_distance[lane] = $signed({{2{command_position[lane][31]}}, command_position[lane][31:17]})
                                - $signed({4'd0, column_high});
        end
    end

    always_ff @(posedge column_clk) begin
        if (advance && command_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int tap = 0; tap < 4; tap++) begin
                    column_below[lane][tap] <= (low_distance[lane] <= -17'(tap));
                    column_above[lane][tap] <= (high_distance[lane] >= 17'(2 - tap));
                end
                column_index[lane]      <= command_position[lane][23:17];
                column_phase[lane]      <= command_position[lane][16:11];
                column_lane_valid[lane] <= (command_pixel + WIDTH_BITS'(lane)) < out_width;
            end
            column_low_bits  <= column_low[6:0];
            column_high_bits <= column_high[6:0];
            column_bank      <= command_bank;
            column_address   <= command_pixel[WIDTH_BITS-2:1];
            column_row_end   <= command_row_end;
            column_beat_base <= command_beat_base;
        end
    end

    // ------------------------------------------------------------------------
    // Window offsets and global beats
    // ------------------------------------------------------------------------

    logic [LANES-1:0][3:0][6:0] column;
    logic [3:0]                top_beat;
    logic [COMMAND_WIDTH-1:0]  command;
    logic [LANES*20-1:0]       offsets;
    logic [LANES*6-1:0]        phases;

    // Offsets are at most 18 for two lanes, so five bits of the difference
    // from the window start are exact.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int tap = 0; tap < 4; tap++) begin
                if (column_below[lane][tap]) begin
                    column[lane][tap] = column_low_bits;
                end else if (column_above[lane][tap]) begin
                    column[lane][tap] = column_high_bits;
                end else begin
                    column[lane][tap] = column_index[lane] + 7'(tap - 1);
                end
            end
        end

        top_beat = column[0][3][6:3];
        offsets  = '0;
        phases   = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (column_lane_valid[lane]) begin
                top_beat = column[lane][3][6:3];
                for (int tap = 0; tap < 4; tap++) begin
                    offsets[(lane*4+tap)*5 +: 5] = column[lane][tap][4:0] - {column[0][0][4:3], 3'd0};
                end
                phases[lane*6 +: 6] = column_phase[lane];
            end
        end
    end

    assign command = {
        column_beat_base + column[0][0][6:3],
        column_beat_base + top_beat,
        offsets,
        phases,
        column_lane_valid,
        column_bank,
        column_address,
        column_row_end
    };

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------

    // The skid register takes the command that leaves the pipeline in the
    // cycle hcmd_ready falls, so the pipeline stalls on a registered signal.
    logic [COMMAND_WIDTH-1:0]  skid_command;
    logic [COMMAND_WIDTH-1:0]  output_command;
    logic                      output_load;

    assign output_load = ~hcmd_valid | hcmd_ready;

    always_ff @(posedge skid_clk) begin
        if (!output_load && advance && column_valid) begin
            skid_command <= command;
        end
    end

    always_ff @(posedge output_clk) begin
        if (output_load) begin
            output_command <= skid_valid ? skid_command : command;
        end
    end

    assign {hcmd_window_beat,
            hcmd_top_beat,
            hcmd_tap_offset,
            hcmd_phase,
            hcmd_lane_valid,
            hcmd_bank,
            hcmd_address,
            hcmd_row_end} = output_command;

    // ------------------------------------------------------------------------
    // Written rows
    // ------------------------------------------------------------------------

    logic [WRITTEN_DEPTH-1:0][15:0] written_row;
    logic [2:0]   written_head;
    logic [2:0]   written_tail;
    logic         row_written_seen;

    always_ff @(posedge start_clk) begin
        if (start_valid) begin
            written_row[written_tail] <= pending_row;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    assign busy = pending_valid | spare_valid | command_valid | column_valid | skid_valid | hcmd_valid
                | (written_count != 4'd0) | row_written_seen;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending_valid    <= 1'b0;
            spare_valid      <= 1'b0;
            command_valid    <= 1'b0;
            column_valid     <= 1'b0;
            skid_valid       <= 1'b0;
            hcmd_valid       <= 1'b0;
            next_row_beat    <= 4'd0;
            written_head     <= 3'd0;
            written_tail     <= 3'd0;
            written_count    <= 4'd0;
            written_upto     <= 16'd0;
            row_written_seen <= 1'b0;
        end else begin
            if (start_valid) begin
                pending_valid <= spare_valid | pending_push;
                spare_valid   <= 1'b0;
            end else begin
                pending_valid <= pending_valid | pending_push;
                spare_valid   <= spare_valid | (pending_push & pending_valid);
            end

            if (start_valid) begin
                command_valid <= 1'b1;
                next_row_beat <= next_row_beat + start_row_beats;
                written_tail  <= written_tail + 3'd1;
            end else if (advance && command_row_end) begin
                command_valid <= 1'b0;
            end

            if (advance) begin
                column_valid <= command_valid;
            end

            if (output_load) begin
                hcmd_valid <= skid_valid | (advance & column_valid);
                skid_valid <= 1'b0;
            end else if (advance && column_valid) begin
                skid_valid <= 1'b1;
            end

            row_written_seen <= row_written;
            if (row_written_seen) begin
                written_upto <= written_row[written_head] + 16'd1;
                written_head <= written_head + 3'd1;
            end
            written_count <= written_count + {3'd0, start_valid} - {3'd0, row_written_seen};
        end
    end

    request_order : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !request_take || request_valid);

    written_pop : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !row_written_seen || written_count != 4'd0);

endmodule
