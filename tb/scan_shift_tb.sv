// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int MaxChains = 32;
    localparam real HalfPeriod = 5.0;

    logic         shift_clock = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    int chains;
    int length [MaxChains];
    int invert [MaxChains];
    int errors [MaxChains];

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    // clk and pclk run in phase at 10 ns. Resets stay released, since
    // scan_mode bypasses the synchronizers and shift ignores the data path.
    bufflehead_rsz dut (
        .clk           (shift_clock),
        .pclk          (shift_clock),
        .rst_n         (1'b1),
        .presetn       (1'b1),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .irq           (),
        .desc_valid    (1'b0),
        .desc_data     (64'd0),
        .desc_last     (1'b0),
        .desc_ready    (),
        .pix_tvalid    (1'b0),
        .pix_tdata     (256'd0),
        .pix_tlast     (1'b0),
        .pix_tuser     (1'b0),
        .pix_tready    (),
        .ten_tready    (1'b0),
        .ten_tvalid    (),
        .ten_tdata     (),
        .ten_tkeep     (),
        .ten_tlast     (),
        .wbk_in_valid  (1'b0),
        .wbk_in_data   (512'd0),
        .wbk_out_valid (),
        .wbk_out_data  ()
    );

    always #(HalfPeriod) shift_clock = ~shift_clock;

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Three segments, each longer than the longest chain: alternating bits,
    // then a walking one and a walking zero. The phase and spacing depend on
    // the chain, so that crossed chains of equal length still differ.
    function automatic logic pattern(int chain, int cycle, int segment_length);
        int segment = cycle / segment_length;
        int offset = cycle % segment_length;
        case (segment % 3)
            0:       return logic'((offset + chain) % 2);
            1:       return logic'(offset % (29 + chain) == 0);
            default: return logic'(offset % (31 + chain) != 0);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    initial begin
        int longest;
        int segment_length;
        int cycles;
        int failed;
        int sent;
        logic expected;

        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MaxChains) begin
            $display("SHIFT FAIL no chain count given");
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < chains; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $display("SHIFT FAIL chain %0d has no length or polarity", chain);
                $finish;
            end
            errors[chain] = 0;
            if (length[chain] > longest) longest = length[chain];
        end
        segment_length = longest + 16;
        cycles = 3 * segment_length + longest;

        // A bit driven at a falling edge is seen at scan_out exactly length
        // falling edges later.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clock);
            for (int chain = 0; chain < chains; chain++) begin
                sent = cycle - length[chain];
                if (sent < 0) continue;
                expected = pattern(chain, sent, segment_length) ^ logic'(invert[chain]);
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 3) begin
                        $display("MISMATCH chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                                 chain, cycle, sent, scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
            end
            for (int chain = 0; chain < chains; chain++) begin
                scan_in[chain] = pattern(chain, cycle, segment_length);
            end
        end

        failed = 0;
        for (int chain = 0; chain < chains; chain++) begin
            $display("CHAIN %2d length %4d %s  %0d bits checked, %0d mismatches", chain,
                     length[chain], invert[chain] ? "inverted" : "true    ",
                     cycles - length[chain], errors[chain]);
            if (errors[chain] != 0) failed++;
        end
        $display("SHIFT %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
