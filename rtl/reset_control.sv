// ----------------------------------------------------------------------------
// reset_control.sv    Reset synchronizers and distribution registers
// ----------------------------------------------------------------------------

module reset_control (
    input  logic clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    input  logic scan_mode,

    output logic core_reset,
    output logic apb_reset,
    output logic core_cross_reset,
    output logic apb_cross_reset
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic core_sync_n;
    logic apb_sync_n;
    logic apb_in_core_sync_n;
    logic core_in_apb_sync_n;

    reset_sync u_core_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_sync_n)
    );

    reset_sync u_apb_in_core_sync (
        .clk           (clk),
        .async_reset_n (presetn),
        .sync_reset_n  (apb_in_core_sync_n)
    );

    reset_sync u_apb_sync (
        .clk           (pclk),
        .async_reset_n (presetn),
        .sync_reset_n  (apb_sync_n)
    );

    reset_sync u_core_in_apb_sync (
        .clk           (pclk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_in_apb_sync_n)
    );

    // ------------------------------------------------------------------------
    // Scan bypass
    // ------------------------------------------------------------------------

    logic core_n;
    logic apb_in_core_n;
    logic apb_n;
    logic core_in_apb_n;

    assign core_n        = scan_mode ? rst_n   : core_sync_n;
    assign apb_in_core_n = scan_mode ? presetn : apb_in_core_sync_n;
    assign apb_n         = scan_mode ? presetn : apb_sync_n;
    assign core_in_apb_n = scan_mode ? rst_n   : core_in_apb_sync_n;

    // ------------------------------------------------------------------------
    // Distribution registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        core_reset       <= ~core_n;
        core_cross_reset <= ~core_n | ~apb_in_core_n;
    end

    always_ff @(posedge pclk) begin
        apb_reset       <= ~apb_n;
        apb_cross_reset <= ~apb_n | ~core_in_apb_n;
    end

endmodule
