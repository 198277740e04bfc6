// ----------------------------------------------------------------------------
// sequencer_vertical.sv    Vertical taps and credited line buffer reads
// ----------------------------------------------------------------------------

module sequencer_vertical #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    output logic                  wake_next,
    output logic                  busy,

    input  logic                  v_available,
    output logic                  v_load_request,
    input  logic                  v_load_valid,
    // Reserved descriptor bits are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0]          load_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  v_retire,

    output logic                  params_valid,
    input  logic                  params_ready,
    output logic [143:0]          params_matrix,
    output logic [53:0]           params_offset,
    output logic                  params_format,

    input  logic [15:0]           written_upto,
    output logic [15:0]           oldest_row,

    output logic                  read_valid,
    output logic [7:0]            read_bank_enable,
    output logic [$clog2(MAX_OUT_WIDTH)-2:0] read_address,
    output logic [11:0]           read_tap_bank,
    output logic [5:0]            read_phase,
    output logic [LANES-1:0]      read_lane_valid,
    output logic                  read_select,
    output logic                  read_request_start,
    output logic                  read_request_end,
    input  logic                  credit_return
);

    localparam int LANE_SHIFT   = (LANES == 2) ? 1 : 0;
    localparam int WIDTH_BITS   = $clog2(MAX_OUT_WIDTH) + 1;
    localparam int COMMAND_BITS = $clog2(MAX_OUT_WIDTH);
    localparam int CREDITS    = 16;

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        LOAD  = 2'd1,
        SETUP = 2'd2,
        RUN   = 2'd3
    } state_t;

    state_t       state;
    logic [15:0]  base;
    logic [4:0]   credits;
    logic         credit_return_seen;

    logic         position_valid;
    logic         tap_valid;
    logic         next_valid;
    logic         current_valid;

    logic         loaded;
    logic         read_wanted;
    logic         read_awake;
    logic         issue;
    logic         row_done;
    logic         next_take;
    logic         row_advance;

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
    logic position_clk;
    logic tap_clk;
    logic next_clk;
    logic current_clk;
    logic read_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      ((state == LOAD) | (state == SETUP) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      ((state == SETUP) | position_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (position_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (tap_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (next_valid | current_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (current_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // ------------------------------------------------------------------------
    // Request load and color parameters
    // ------------------------------------------------------------------------

    logic [12:0]  roi_height;
    logic [12:0]  out_height;
    logic [WIDTH_BITS-1:0]   out_width;
    logic [19:0]  step_y;
    logic [15:0]  request_base;
    logic [12:0]  row_last;
    logic [COMMAND_BITS-1:0] read_last;

    assign v_load_request = (state == LOAD);
    assign loaded         = (state == LOAD) & v_load_valid & ~load_data[511];

    assign params_valid   = loaded;
    assign params_matrix  = {load_data[431:384], load_data[367:320], load_data[303:256]};
    assign params_offset  = {load_data[505:488], load_data[485:468], load_data[465:448]};
    assign params_format  = load_data[192];

    // Fields are registered as they arrive from the queue, and the sums
    // that depend on them wait for the next cycle.
    always_ff @(posedge load_clk) begin
        if (loaded) begin
            roi_height <= load_data[92:80];
            out_height <= load_data[124:112];
            out_width  <= load_data[96 +: WIDTH_BITS];
            step_y     <= load_data[179:160];
        end
        if (state == SETUP) begin
            request_base <= base;
            row_last     <= roi_height - 13'd1;
            read_last    <= COMMAND_BITS'((out_width - WIDTH_BITS'(1)) >> LANE_SHIFT);
        end
    end

    // ------------------------------------------------------------------------
    // Output row positions
    // ------------------------------------------------------------------------

    logic [34:0]  position_start;
    logic [17:0]  position_whole;
    logic [16:0]  position_fraction;
    logic         position_carry;
    logic [12:0]  position_rows_left;
    logic         position_first;

    // Whole and fraction parts are added separately, with the fraction's
    // carry held back one cycle and taken in by the tap index.
    assign position_start = {15'd0, step_y} - 35'd65536;

    always_ff @(posedge position_clk) begin
        if (state == SETUP) begin
            position_whole     <= position_start[34:17];
            position_fraction  <= position_start[16:0];
            position_carry     <= 1'b0;
            position_rows_left <= out_height - 13'd1;
            position_first     <= 1'b1;
        end else if (position_valid && row_advance) begin
            {position_carry, position_fraction} <= {1'b0, position_fraction} + {1'b0, step_y[15:0], 1'b0};
            position_whole                      <= position_whole + {14'd0, step_y[19:16]}
                                                 + {17'd0, position_carry};
            position_rows_left                  <= position_rows_left - 13'd1;
            position_first                      <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Row taps
    // ------------------------------------------------------------------------

    logic [3:0][12:0]   tap_row;
    logic [5:0]         tap_phase;
    logic               tap_first;
    logic               tap_last;
    logic signed [18:0] tap_index;

    assign tap_index = $signed({position_whole[17], position_whole}) + $signed({18'd0, position_carry});

    always_ff @(posedge tap_clk) begin
        if (row_advance) begin
            for (int tap = 0; tap < 4; tap++) begin
                tap_row[tap] <= clamp_row(tap_index + 19'(tap - 1), row_last);
            end
            tap_phase <= position_fraction[16:11];
            tap_first <= position_first;
            tap_last  <= (position_rows_left == 13'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Global rows and banks
    // ------------------------------------------------------------------------

    logic [15:0]  next_oldest;
    logic [15:0]  next_newest;
    logic [11:0]  next_tap_bank;
    logic [7:0]   next_bank_enable;
    logic [5:0]   next_phase;
    logic         next_first;
    logic         next_last;

    logic [7:0]   tap_banks;

    always_comb begin
        tap_banks = 8'd0;
        for (int tap = 0; tap < 4; tap++) begin
            tap_banks[3'(request_base[2:0] + tap_row[tap][2:0])] = 1'b1;
        end
    end

    always_ff @(posedge next_clk) begin
        if (row_advance) begin
            next_oldest      <= request_base + {3'd0, tap_row[0]};
            next_newest      <= request_base + {3'd0, tap_row[3]};
            for (int tap = 0; tap < 4; tap++) begin
                next_tap_bank[tap*3 +: 3] <= request_base[2:0] + tap_row[tap][2:0];
            end
            next_bank_enable <= tap_banks;
            next_phase       <= tap_phase;
            next_first       <= tap_first;
            next_last        <= tap_last;
        end
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    logic [15:0]  current_newest;
    logic [11:0]  current_tap_bank;
    logic [7:0]   current_bank_enable;
    logic [5:0]   current_phase;
    logic         current_first;
    logic         current_last;
    logic [WIDTH_BITS-1:0]   current_pixel;
    logic [COMMAND_BITS-1:0] current_reads_left;
    logic [15:0]  written_distance;
    logic         rows_written;

    // A row is read only after its newest tap row has been written,
    // that is written_upto - newest > 0 (mod 2^16, signed).
    assign written_distance = written_upto - current_newest;
    assign rows_written     = ~written_distance[15] & (written_distance != 16'd0);
    assign read_wanted      = current_valid & rows_written;
    assign issue            = read_wanted & read_awake & (credits != 5'd0);
    assign row_done         = (current_reads_left == '0);
    assign next_take        = next_valid & (~current_valid | (issue & row_done));
    assign row_advance      = ~next_valid | next_take;

    always_ff @(posedge current_clk) begin
        if (next_take) begin
            current_newest      <= next_newest;
            current_tap_bank    <= next_tap_bank;
            current_bank_enable <= next_bank_enable;
            current_phase       <= next_phase;
            current_first       <= next_first;
            current_last        <= next_last;
            current_pixel       <= '0;
            current_reads_left  <= read_last;
        end else if (issue) begin
            current_first       <= 1'b0;
            current_pixel       <= current_pixel + WIDTH_BITS'(LANES);
            current_reads_left  <= current_reads_left - COMMAND_BITS'(1);
        end
    end

    always_ff @(posedge read_clk) begin
        if (issue) begin
            read_bank_enable   <= current_bank_enable;
            read_address       <= current_pixel[WIDTH_BITS-2:1];
            read_tap_bank      <= current_tap_bank;
            read_phase         <= current_phase;
            read_select        <= (LANES == 1) & current_pixel[0];
            read_request_start <= current_first;
            read_request_end   <= current_last & row_done;
            for (int lane = 0; lane < LANES; lane++) begin
                read_lane_valid[lane] <= (current_pixel + WIDTH_BITS'(lane)) < out_width;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    assign busy = (state != IDLE) | read_valid | v_retire | credit_return_seen
                | (credits != 5'(CREDITS));

    // The units behind the reads are woken by a read that waits only for
    // its wake, not by a request that waits for its rows. A read issues only
    // after wake has been asserted for a cycle and will still be asserted in
    // the next, which keeps the line buffer awake for its first read.
    assign wake_next = ((state == IDLE) & v_available) | (state == LOAD) | (state == SETUP)
                     | read_wanted | read_valid | v_retire | credit_return_seen
                     | (credits != 5'(CREDITS));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state              <= IDLE;
            base               <= 16'd0;
            credits            <= 5'(CREDITS);
            credit_return_seen <= 1'b0;
            read_awake         <= 1'b0;
            position_valid     <= 1'b0;
            tap_valid          <= 1'b0;
            next_valid         <= 1'b0;
            current_valid      <= 1'b0;
            read_valid         <= 1'b0;
            v_retire           <= 1'b0;
            oldest_row         <= 16'd0;
        end else begin
            credit_return_seen <= credit_return;
            credits            <= credits - {4'd0, issue} + {4'd0, credit_return_seen};
            read_awake         <= wake & read_wanted;
            read_valid         <= issue;
            v_retire           <= 1'b0;

            case (state)
                // v_wake has been asserted for a cycle before the request, so
                // the units behind it are awake when params_valid arrives.
                IDLE: begin
                    if (v_available && params_ready && wake) begin
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    if (v_load_valid) begin
                        if (load_data[511]) begin
                            v_retire <= 1'b1;
                            state    <= IDLE;
                        end else begin
                            state <= SETUP;
                        end
                    end
                end

                SETUP: begin
                    base  <= base + {3'd0, roi_height};
                    state <= RUN;
                end

                RUN: begin
                    if (issue && row_done && current_last) begin
                        v_retire <= 1'b1;
                        state    <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (state == SETUP) begin
                position_valid <= 1'b1;
            end else if (position_valid && row_advance && position_rows_left == 13'd0) begin
                position_valid <= 1'b0;
            end
            if (row_advance) begin
                tap_valid  <= position_valid;
                next_valid <= tap_valid;
            end
            // oldest_row moves as soon as the previous row's last read is
            // issued, before this row waits for its newest tap. The
            // horizontal side may need the freed bank to write that tap.
            if (next_take) begin
                oldest_row <= next_oldest;
            end
            current_valid <= next_take | (current_valid & ~(issue & row_done));
        end
    end

    credit_count : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !credit_return_seen || credits != 5'(CREDITS));

endmodule
