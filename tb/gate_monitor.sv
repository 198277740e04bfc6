// ----------------------------------------------------------------------------
// gate_monitor.sv    Clock gate activity between requests
// ----------------------------------------------------------------------------

// ============================================================================
// Gap state
// ============================================================================

package gate_gap_state;
    bit     in_gap;
    longint gap_cycle;
    longint offer_cycle = -1;
    int     gaps;
endpackage

// ============================================================================
// Gap tracking
// ============================================================================

// A gap starts with the last output beat of a request, or with the release
// of both resets, and ends when a beat is offered on the pixel or descriptor
// port. After a release the count starts at -RESET_CYCLES, because the
// enables are forced open until the synchronized resets fall.
module gate_gap #(
    parameter int RESET_CYCLES = 8
) (
    input  logic clk,
    input  logic resets_n,
    input  logic pix_tvalid,
    input  logic pix_tready,
    input  logic desc_valid,
    input  logic ten_tvalid,
    input  logic ten_tready,
    input  logic ten_tlast
);

    import gate_gap_state::*;

    logic   reset_seen = 1'b0;
    logic   ready_seen = 1'b1;
    longint ready_first = -1;
    longint ready_last  = -1;

    always @(posedge clk) begin
        if (resets_n !== 1'b1) begin
            in_gap      <= 1'b0;
            reset_seen  <= 1'b1;
            offer_cycle <= -1;
        end else if (pix_tvalid === 1'b1 || desc_valid === 1'b1) begin
            in_gap      <= 1'b0;
            offer_cycle <= in_gap ? 0 : (offer_cycle < 0 ? -1 : offer_cycle + 1);
        end else if (reset_seen || (ten_tvalid === 1'b1 && ten_tready === 1'b1 && ten_tlast === 1'b1)) begin
            in_gap      <= 1'b1;
            reset_seen  <= 1'b0;
            gap_cycle   <= reset_seen ? -RESET_CYCLES : 0;
            gaps        <= gaps + 1;
            offer_cycle <= -1;
        end else begin
            gap_cycle   <= gap_cycle + 1;
            offer_cycle <= offer_cycle < 0 ? -1 : offer_cycle + 1;
        end
    end

    // Cycles from the offer that ends a gap to the first pix_tready
    always @(posedge clk) begin
        if (in_gap) begin
            ready_seen <= 1'b0;
        end else if (!ready_seen && offer_cycle >= 0 && pix_tready === 1'b1) begin
            ready_seen <= 1'b1;
            if (ready_first < 0 || offer_cycle < ready_first) begin
                ready_first <= offer_cycle;
            end
            if (offer_cycle > ready_last) begin
                ready_last <= offer_cycle;
            end
        end
    end

    final begin
        $display("GAPS %0d", gaps);
        $display("READY after an offer from %0d to %0d cycles", ready_first, ready_last);
    end

endmodule

// ============================================================================
// One gate
// ============================================================================

// Bound into every clock gate cell. The gate counts as open on each edge of
// its clock input with the enable at 1, which is an edge that it passes. A
// stage gate below a closed unit gate therefore counts as closed. The probe
// keeps the last gap cycle in which the gate was open, and the first cycle
// after an offer in which it was.
module gate_probe (
    input  logic CLK,
    input  logic ENA
);

    import gate_gap_state::*;

    longint last_open  = -1;
    longint first_open = -1;
    longint open_late  = 0;
    int     opened_gap = 0;

    always @(posedge CLK) begin
        if (in_gap && ENA !== 1'b0) begin
            if (gap_cycle > last_open) begin
                last_open = gap_cycle;
            end
            if (gap_cycle >= 0) begin
                open_late++;
            end
        end
        if (!in_gap && offer_cycle >= 0 && ENA === 1'b1 && opened_gap != gaps) begin
            if (first_open < 0 || offer_cycle < first_open) begin
                first_open = offer_cycle;
            end
            opened_gap = gaps;
        end
    end

    final begin
        $display("GATE %m last_open %0d first_open %0d open_cycles %0d",
                 last_open, first_open, open_late);
    end

endmodule

// ============================================================================
// Bench wrapper
// ============================================================================

module gate_bench;

    bufflehead_rsz_tb bench ();

    gate_gap gap (
        .clk        (bench.clk),
        .resets_n   (bench.rst_n & bench.presetn),
        .pix_tvalid (bench.pix_tvalid),
        .pix_tready (bench.pix_tready),
        .desc_valid (bench.desc_valid),
        .ten_tvalid (bench.ten_tvalid),
        .ten_tready (bench.ten_tready),
        .ten_tlast  (bench.ten_tlast)
    );

endmodule
