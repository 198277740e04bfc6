// ----------------------------------------------------------------------------
// clock_gate.sv    Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The kit cell is instantiated rather than modelled with always_latch,
    // because Verilator lets a flop on the same edge see the latch's new value.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
