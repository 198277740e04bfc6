// ----------------------------------------------------------------------------
// reset_sync.sv    Asynchronous assert, synchronous release reset synchronizer
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic sync_reset_n
);

    logic meta_n;

    // These two flops keep their asynchronous clear and stay off the scan
    // chains, because no ASAP7 scan flop has one.
    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            meta_n       <= 1'b0;
            sync_reset_n <= 1'b0;
        end else begin
            meta_n       <= 1'b1;
            sync_reset_n <= meta_n;
        end
    end

endmodule
