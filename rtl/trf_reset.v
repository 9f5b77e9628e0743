// ============================================================================
// trf_reset.v              reset boundary registers and reset tree
// ============================================================================

module trf_reset (
    input  wire       clk,
    input  wire       aclk,
    input  wire       rst_n,
    input  wire       aresetn,

    output reg        rst_port_n,
    output reg        rst_unit_n,
    output reg  [7:0] rst_bank_n,
    output reg        port_open,
    output reg        areset_clk_n,

    output reg        arst_unit_n,
    output reg        rst_aclk_n
);

    // ------------------------------------------------------------------------
    // clk domain tree
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        rst_port_n <= rst_n;
    end

    always @(posedge clk) begin
        rst_unit_n <= rst_port_n;
    end

    always @(posedge clk) begin
        rst_bank_n <= {8{rst_port_n}};
    end

    // ------------------------------------------------------------------------
    // Initialization counter
    // ------------------------------------------------------------------------

    localparam [6:0] INIT_LAST = 7'd71;

    reg  [6:0] init_count;

    wire init_done = init_count == INIT_LAST;

    always @(posedge clk) begin
        if (!rst_port_n) begin
            init_count <= 7'd0;
        end else if (!init_done) begin
            init_count <= init_count + 7'd1;
        end
    end

    // The pin drives port_open directly so that the ports close at the first
    // edge that samples rst_n low. The rst_port_n term holds it closed in the
    // cycle before the counter has cleared.
    always @(posedge clk) begin
        port_open <= rst_n && rst_port_n && init_done;
    end

    // ------------------------------------------------------------------------
    // aclk domain and copies between domains
    // ------------------------------------------------------------------------

    // clk and aclk are synchronous, so each copy is one register on a path
    // timed between the clocks and needs no synchronizer.

    always @(posedge aclk) begin
        arst_unit_n <= aresetn;
    end

    always @(posedge aclk) begin
        rst_aclk_n <= rst_port_n;
    end

    always @(posedge clk) begin
        areset_clk_n <= arst_unit_n;
    end

endmodule
