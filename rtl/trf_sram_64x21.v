// ============================================================================
// trf_sram_64x21.v         wrapper of the 64x21 check SRAM
// ============================================================================

module trf_sram_64x21 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [20:0] write_data,
    output wire [20:0] read_data
);

    fakeram7_64x21 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
