// ----------------------------------------------------------------------------
// sequencer_rows.sv    Request load, frame command and row decisions
// ----------------------------------------------------------------------------

module sequencer_rows #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    output logic                  busy,

    input  logic                  h_wanted,
    output logic                  h_load_request,
    input  logic                  h_load_valid,
    // Reserved descriptor bits are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0]          load_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic                  frame_valid,
    input  logic                  frame_ready,
    output logic [12:0]           frame_width,
    output logic [12:0]           frame_height,
    output logic [12:0]           roi_x,
    output logic [12:0]           roi_y,
    output logic [12:0]           roi_width,
    output logic [12:0]           roi_height,
    output logic                  frame_discard,

    output logic                  row_valid,
    output logic                  row_needed,
    input  logic                  row_ready,

    output logic                  request_valid,
    input  logic                  request_take,
    output logic [LANES*32-1:0]   request_position,
    output logic [22:0]           request_position_step,
    output logic [12:0]           request_column_low,
    output logic [12:0]           request_column_high,
    output logic [$clog2(MAX_OUT_WIDTH):0]   request_out_width,
    output logic [$clog2(MAX_OUT_WIDTH)-1:0] request_last_command,
    output logic [3:0]            request_first_beat,
    output logic [3:0]            request_row_beats,

    output logic                  needed_valid,
    input  logic                  needed_ready,
    output logic [15:0]           needed_row,
    output logic                  needed_first
);

    localparam int LANE_SHIFT   = (LANES == 2) ? 1 : 0;
    localparam int WIDTH_BITS   = $clog2(MAX_OUT_WIDTH) + 1;
    localparam int COMMAND_BITS = $clog2(MAX_OUT_WIDTH);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        LOAD    = 3'd1,
        SETUP   = 3'd2,
        PREPARE = 3'd3,
        FRAME   = 3'd4,
        WALK    = 3'd5
    } state_t;

    state_t              state;
    logic   [15:0]       global_row;
    logic                taps_valid;

    logic   [WIDTH_BITS-1:0] out_width;
    logic   [12:0]       out_height;
    logic   [19:0]       step_x;
    logic   [19:0]       step_y;

    logic   [17:0]       position_whole;
    logic   [16:0]       position_fraction;
    logic                position_carry;
    logic   [12:0]       output_rows_left;
    logic   [12:0]       row_index;
    logic   [12:0]       row_last;
    logic   [12:0]       tap_low;
    logic   [12:0]       tap_high;
    logic                first_needed;

    function automatic logic [12:0] clamp_row(input logic signed [18:0] row,
                                              input logic [12:0] last);
        if (row < 0) begin
            return 13'd0;
        end
        if (row > $signed({6'd0, last})) begin
            return last;
        end
        return row[12:0];
    endfunction

    // ------------------------------------------------------------------------
    // Stage clock gates
    // ------------------------------------------------------------------------

    logic load_clk;
    logic setup_clk;
    logic walk_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      ((state == LOAD) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    clock_gate u_setup_gate (
        .clk         (clk),
        .enable      ((state == SETUP) | (state == PREPARE) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      ((state == SETUP) | (state == WALK) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    // ------------------------------------------------------------------------
    // Row walk decisions
    // ------------------------------------------------------------------------

    logic output_rows_done;
    logic skip_output_row;
    logic row_is_needed;
    logic emit;
    logic last_row;

    assign output_rows_done = (output_rows_left == 13'd0);
    assign skip_output_row  = taps_valid & ~output_rows_done & (tap_high < row_index);
    assign row_is_needed    = ~output_rows_done & (tap_low <= row_index);
    assign last_row         = (row_index == row_last);
    assign emit             = (state == WALK) & taps_valid & ~skip_output_row
                            & (~row_valid | row_ready) & (~needed_valid | needed_ready);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    assign h_load_request = (state == LOAD);
    assign busy           = (state != IDLE) | frame_valid | row_valid | needed_valid | request_valid;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state         <= IDLE;
            frame_valid   <= 1'b0;
            row_valid     <= 1'b0;
            needed_valid  <= 1'b0;
            request_valid <= 1'b0;
            global_row    <= 16'd0;
            taps_valid    <= 1'b0;
        end else begin
            if (request_take) begin
                request_valid <= 1'b0;
            end
            if (row_ready) begin
                row_valid <= 1'b0;
            end
            if (needed_ready) begin
                needed_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (h_wanted && !request_valid) begin
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    if (h_load_valid) begin
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    taps_valid <= 1'b0;
                    state      <= PREPARE;
                end

                PREPARE: begin
                    request_valid <= ~frame_discard;
                    state         <= FRAME;
                end

                // The previous request's last row decision must leave first,
                // so that pixel_input never sees a frame and a row out of order.
                FRAME: begin
                    if (!frame_valid && !row_valid) begin
                        frame_valid <= 1'b1;
                    end
                    if (frame_valid && frame_ready) begin
                        frame_valid <= 1'b0;
                        state       <= frame_discard ? IDLE : WALK;
                    end
                end

                WALK: begin
                    if (!taps_valid) begin
                        taps_valid <= 1'b1;
                    end else if (skip_output_row) begin
                        taps_valid <= 1'b0;
                    end
                    if (emit) begin
                        row_valid  <= 1'b1;
                        global_row <= global_row + 16'd1;
                        if (row_is_needed) begin
                            needed_valid <= 1'b1;
                        end
                        if (last_row) begin
                            state <= IDLE;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor fields
    // ------------------------------------------------------------------------

    always_ff @(posedge load_clk) begin
        if (h_load_valid) begin
            frame_width   <= load_data[12:0];
            frame_height  <= load_data[28:16];
            roi_x         <= load_data[44:32];
            roi_y         <= load_data[60:48];
            roi_width     <= load_data[76:64];
            roi_height    <= load_data[92:80];
            out_width     <= load_data[96 +: WIDTH_BITS];
            out_height    <= load_data[124:112];
            step_x        <= load_data[147:128];
            step_y        <= load_data[179:160];
            frame_discard <= load_data[511];
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal request setup
    // ------------------------------------------------------------------------

    logic [15:0] column_origin;

    // Lane l starts at (2 * roi_x - 1) * 2^16 + (2l + 1) * step_x in units
    // of 2^-17. The odd multiple of step_x is formed first and the origin is
    // added to its upper bits in the next cycle, to keep each add short.
    assign column_origin = {2'b00, roi_x, 1'b0} - 16'd1;

    always_ff @(posedge setup_clk) begin
        if (state == SETUP) begin
            for (int lane = 0; lane < LANES; lane++) begin
                request_position[lane*32 +: 32] <= 32'((2 * lane + 1) * step_x);
            end
            request_position_step <= 23'({step_x, 1'b0}) << LANE_SHIFT;
            request_column_high   <= roi_x + roi_width - 13'd1;
            request_last_command  <= COMMAND_BITS'((out_width - WIDTH_BITS'(1)) >> LANE_SHIFT);
        end
        if (state == PREPARE) begin
            for (int lane = 0; lane < LANES; lane++) begin
                request_position[lane*32+16 +: 16] <= column_origin + request_position[lane*32+16 +: 16];
            end
            request_row_beats <= request_column_high[6:3] - roi_x[6:3] + 4'd1;
        end
    end

    assign request_column_low = roi_x;
    assign request_out_width  = out_width;
    assign request_first_beat = roi_x[6:3];

    // ------------------------------------------------------------------------
    // Row walk
    // ------------------------------------------------------------------------

    logic [34:0]        position_start;
    logic signed [18:0] tap_index;

    // The position is kept as whole and fraction parts with the fraction's
    // carry held back one cycle, so each add is 18 bits wide. The tap index
    // takes the carry in.
    assign position_start = {15'd0, step_y} - 35'd65536;
    assign tap_index      = $signed({position_whole[17], position_whole}) + $signed({18'd0, position_carry});

    // tap_low and tap_high belong to output row out_height - output_rows_left,
    // the first output row whose highest tap is not below row_index.
    always_ff @(posedge walk_clk) begin
        if (state == SETUP) begin
            position_whole    <= position_start[34:17];
            position_fraction <= position_start[16:0];
            position_carry    <= 1'b0;
            output_rows_left  <= out_height;
            row_index         <= 13'd0;
            row_last          <= roi_height - 13'd1;
            first_needed      <= 1'b1;
        end
        if (state == WALK) begin
            if (!taps_valid) begin
                tap_low  <= clamp_row(tap_index - 19'sd1, row_last);
                tap_high <= clamp_row(tap_index + 19'sd2, row_last);
            end
            if (skip_output_row) begin
                {position_carry, position_fraction} <= {1'b0, position_fraction} + {1'b0, step_y[15:0], 1'b0};
                position_whole                      <= position_whole + {14'd0, step_y[19:16]}
                                                     + {17'd0, position_carry};
                output_rows_left                    <= output_rows_left - 13'd1;
            end
            if (emit) begin
                row_needed <= row_is_needed;
                row_index  <= row_index + 13'd1;
                if (row_is_needed) begin
                    needed_row   <= global_row;
                    needed_first <= first_needed;
                    first_needed <= 1'b0;
                end
            end
        end
    end

endmodule
