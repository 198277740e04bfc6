// ----------------------------------------------------------------------------
// line_buffer.sv    Eight source-row banks with registered macro pins
// ----------------------------------------------------------------------------

module line_buffer #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    // Rows are written well before the first read, so the writer wakes the unit too
    input  logic                  write_wake,
    output logic                  wake_out,

    input  logic                  write_valid,
    input  logic [2:0]            write_bank,
    input  logic [$clog2(MAX_OUT_WIDTH)-2:0] write_address,
    input  logic [63:0]           write_data,
    // Only whole-word banks need the row end
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                  write_row_end,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic                  read_valid,
    input  logic [7:0]            read_bank_enable,
    input  logic [$clog2(MAX_OUT_WIDTH)-2:0] read_address,
    input  logic [11:0]           read_tap_bank,
    input  logic [5:0]            read_phase,
    input  logic [LANES-1:0]      read_lane_valid,
    input  logic                  read_select,
    input  logic                  read_request_start,
    input  logic                  read_request_end,

    output logic                  read_data_valid,
    output logic [8*64-1:0]       read_data,
    output logic [11:0]           read_data_tap_bank,
    output logic [5:0]            read_data_phase,
    output logic [LANES-1:0]      read_data_lane_valid,
    output logic                  read_data_select,
    output logic                  read_data_request_start,
    output logic                  read_data_request_end
);

    localparam int BANKS          = 8;
    localparam int SIDEBAND_WIDTH = 12 + 6 + LANES + 3;
    localparam int PAIR_BITS      = $clog2(MAX_OUT_WIDTH) - 1;

    // Rows above 512 pixels take 256x128 banks, four pixels a word
    localparam int NARROW_BANKS   = (MAX_OUT_WIDTH > 512) ? 0 : BANKS;
    localparam int WIDE_BANKS     = BANKS - NARROW_BANKS;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic                    unit_enable;
    logic                    unit_clk;
    logic [BANKS-1:0]        chip_enable;
    logic [BANKS-1:0]        write_enable;
    logic [BANKS-1:0]        read_pending;
    logic                    read_valid_1;
    logic                    read_valid_2;
    logic                    read_busy;
    logic                    busy;

    assign read_busy = read_valid | read_valid_1 | read_valid_2 | read_data_valid;
    assign busy      = read_busy | write_valid | (|chip_enable) | (|read_pending);

    // Only reads wake the crossbar, because writes never reach it
    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | write_wake | busy;
        wake_out    <= ~core_reset & (wake | read_busy);
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Bank decode
    // ------------------------------------------------------------------------

    logic [BANKS-1:0] write_hit;
    logic [BANKS-1:0] read_hit;
    logic [BANKS-1:0] reuse_hit;
    logic [BANKS-1:0] bank_access;
    logic             word_end;

    always_comb begin
        for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
            write_hit[bank_index] = write_valid & word_end & (write_bank == 3'(bank_index));
        end
        read_hit    = read_bank_enable & {BANKS{read_valid}};
        bank_access = write_hit | (read_hit & ~reuse_hit);
    end

    // The sequencer never writes a bank inside its read window
    bank_conflict: assert property (@(posedge clk) disable iff (core_reset || scan_en)
        (write_hit & read_hit) == '0);

    // ------------------------------------------------------------------------
    // Control and valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            chip_enable     <= '0;
            write_enable    <= '0;
            read_pending    <= '0;
            read_valid_1    <= 1'b0;
            read_valid_2    <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            chip_enable     <= bank_access;
            write_enable    <= write_hit;
            read_pending    <= chip_enable & ~write_enable;
            read_valid_1    <= read_valid;
            read_valid_2    <= read_valid_1;
            read_data_valid <= read_valid_2;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < NARROW_BANKS; i++) begin : bank
        logic        address_clk;
        logic        data_clk;
        logic        macro_clk;
        logic        capture_clk;
        logic [7:0]  address;
        logic [63:0] data_in;
        logic [63:0] macro_out;
        logic [63:0] data_out;

        // Macro pin registers
        clock_gate u_address_gate (
            .clk         (unit_clk),
            .enable      (core_reset | bank_access[i]),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk) begin
            address <= write_hit[i] ? write_address : read_address;
        end

        clock_gate u_data_gate (
            .clk         (unit_clk),
            .enable      (core_reset | write_hit[i]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_in <= write_data;
        end

        // Macro
        clock_gate u_macro_gate (
            .clk         (unit_clk),
            .enable      (core_reset | chip_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (macro_clk)
        );

        linebuf_ram u_wrap (
            .clk          (macro_clk),
            .scan_en      (scan_en),
            .chip_enable  (chip_enable[i]),
            .write_enable (write_enable[i]),
            .address      (address),
            .write_data   (data_in),
            .read_data    (macro_out)
        );

        // Read data capture
        clock_gate u_capture_gate (
            .clk         (unit_clk),
            .enable      (core_reset | read_pending[i]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            data_out <= macro_out;
        end

        assign read_data[i*64 +: 64] = data_out;
    end

    // ------------------------------------------------------------------------
    // Pair banks
    // ------------------------------------------------------------------------

    if (NARROW_BANKS == BANKS) begin : g_pair_words
        assign word_end  = 1'b1;
        assign reuse_hit = '0;
    end

    // ------------------------------------------------------------------------
    // Whole-word banks
    // ------------------------------------------------------------------------

    if (WIDE_BANKS == BANKS) begin : g_quad_words
        logic [BANKS-1:0] last_read;
        logic [BANKS-1:0] reuse_1;
        logic [BANKS-1:0] reuse_2;
        logic             upper_1;
        logic             upper_2;

        // The macro has no write mask, so a word is written with its odd
        // pair. A row that ends on an even pair writes it with zeros.
        assign word_end = write_address[0] | write_row_end;

        // Read reuse tracking
        always_ff @(posedge unit_clk) begin
            if (core_reset) begin
                last_read <= '0;
                reuse_1   <= '0;
                reuse_2   <= '0;
            end else begin
                last_read <= (last_read | (read_hit & ~reuse_hit)) & ~write_hit;
                reuse_1   <= reuse_hit;
                reuse_2   <= reuse_1;
            end
        end

        always_ff @(posedge unit_clk) begin
            upper_1 <= read_address[0];
            upper_2 <= upper_1;
        end

        for (genvar i = 0; i < BANKS; i++) begin : bank
            logic         address_clk;
            logic         lower_clk;
            logic         upper_clk;
            logic         macro_clk;
            logic         hold_clk;
            logic         capture_clk;
            logic [7:0]   address;
            logic [59:0]  lower_in;
            logic [59:0]  upper_in;
            // Bits [127:120] are written as zero and never read
            /* verilator lint_off UNUSEDSIGNAL */
            logic [127:0] macro_out;
            /* verilator lint_on UNUSEDSIGNAL */
            logic [59:0]  upper_pair;
            logic [59:0]  data_out;

            // An odd pair is taken from the word that the bank read last,
            // unless the bank was written since
            assign reuse_hit[i] = read_hit[i] & read_address[0] & last_read[i]
                                & (address == read_address[PAIR_BITS-1:1]);

            // Macro pin registers
            clock_gate u_address_gate (
                .clk         (unit_clk),
                .enable      (core_reset | bank_access[i]),
                .test_enable (scan_en),
                .gated_clk   (address_clk)
            );

            always_ff @(posedge address_clk) begin
                address <= write_hit[i] ? write_address[PAIR_BITS-1:1] : read_address[PAIR_BITS-1:1];
            end

            // The even pair waits in the lower half for its neighbour
            clock_gate u_lower_gate (
                .clk         (unit_clk),
                .enable      (core_reset | (write_valid & ~write_address[0] & (write_bank == 3'(i)))),
                .test_enable (scan_en),
                .gated_clk   (lower_clk)
            );

            always_ff @(posedge lower_clk) begin
                lower_in <= write_data[59:0];
            end

            clock_gate u_upper_gate (
                .clk         (unit_clk),
                .enable      (core_reset | write_hit[i]),
                .test_enable (scan_en),
                .gated_clk   (upper_clk)
            );

            always_ff @(posedge upper_clk) begin
                upper_in <= write_address[0] ? write_data[59:0] : 60'd0;
            end

            // Macro
            clock_gate u_macro_gate (
                .clk         (unit_clk),
                .enable      (core_reset | chip_enable[i]),
                .test_enable (scan_en),
                .gated_clk   (macro_clk)
            );

            linebuf_ram_wide u_wrap (
                .clk          (macro_clk),
                .scan_en      (scan_en),
                .chip_enable  (chip_enable[i]),
                .write_enable (write_enable[i]),
                .address      (address),
                .write_data   ({upper_in, lower_in}),
                .read_data    (macro_out)
            );

            // Read data capture, one pair of the word
            clock_gate u_hold_gate (
                .clk         (unit_clk),
                .enable      (core_reset | read_pending[i]),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always_ff @(posedge hold_clk) begin
                upper_pair <= macro_out[119:60];
            end

            clock_gate u_capture_gate (
                .clk         (unit_clk),
                .enable      (core_reset | read_pending[i] | reuse_2[i]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always_ff @(posedge capture_clk) begin
                if (!read_pending[i]) begin
                    data_out <= upper_pair;
                end else if (upper_2) begin
                    data_out <= macro_out[119:60];
                end else begin
                    data_out <= macro_out[59:0];
                end
            end

            assign read_data[i*64 +: 64] = {4'd0, data_out};
        end
    end

    // ------------------------------------------------------------------------
    // Read sideband
    // ------------------------------------------------------------------------

    logic                        sideband_clk_1;
    logic                        sideband_clk_2;
    logic                        sideband_clk_3;
    logic [SIDEBAND_WIDTH-1:0]   sideband_1;
    logic [SIDEBAND_WIDTH-1:0]   sideband_2;
    logic [SIDEBAND_WIDTH-1:0]   sideband_3;

    clock_gate u_sideband_gate_1 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_1)
    );

    clock_gate u_sideband_gate_2 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid_1),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_2)
    );

    clock_gate u_sideband_gate_3 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid_2),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_3)
    );

    always_ff @(posedge sideband_clk_1) begin
        sideband_1 <= {read_request_end,
                       read_request_start,
                       read_select,
                       read_lane_valid,
                       read_phase,
                       read_tap_bank};
    end

    always_ff @(posedge sideband_clk_2) begin
        sideband_2 <= sideband_1;
    end

    always_ff @(posedge sideband_clk_3) begin
        sideband_3 <= sideband_2;
    end

    assign {read_data_request_end,
            read_data_request_start,
            read_data_select,
            read_data_lane_valid,
            read_data_phase,
            read_data_tap_bank} = sideband_3;

endmodule
