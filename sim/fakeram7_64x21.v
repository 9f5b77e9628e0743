// ============================================================================
// fakeram7_64x21.v         behavioural model of the 64x21 SRAM macro
// ============================================================================

module fakeram7_64x21 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [20:0] wd_in,
    output reg  [20:0] rd_out
);

    reg [20:0] memory [0:63];

    // A write leaves the read port unchanged
    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
    end

endmodule
