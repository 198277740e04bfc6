// ----------------------------------------------------------------------------
// linebuf_ram_wide.sv    Line buffer bank, 256 x 128 SRAM wrapper
// ----------------------------------------------------------------------------

module linebuf_ram_wide (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [119:0] write_data,
    output logic [127:0] read_data
);

    // Chip enable held off during scan shift
    logic macro_enable;

    assign macro_enable = chip_enable & ~scan_en;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   ({8'd0, write_data}),
        .rd_out  (read_data)
    );

endmodule
