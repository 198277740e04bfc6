// ----------------------------------------------------------------------------
// descriptor_ram.sv    Descriptor queue half, 64 x 256 SRAM wrapper
// ----------------------------------------------------------------------------

module descriptor_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    // Chip enable held off during scan shift
    logic macro_enable;

    assign macro_enable = chip_enable & ~scan_en;

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
