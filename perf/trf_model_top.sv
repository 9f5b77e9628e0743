// ============================================================================
// trf_model_top.sv         reference model behind the trf ports
// ============================================================================

`timescale 1ns/1ps

// Stands in for the RTL in the workload bound run: the bench drives the
// model as its design, and a small AXI4-Lite slave reaches the model's
// register port. Only the workload run is served; scan is absent.
module trf (
    input  wire         clk,
    input  wire         aclk,
    input  wire         rst_n,
    input  wire         aresetn,
    input  wire         scan_en,
    input  wire [80:0]  scan_in,
    output wire [80:0]  scan_out,

    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [511:0] ld_data,
    input  wire         ld_poison,
    output wire         st_valid,
    input  wire         st_ready,
    output wire [511:0] st_data,
    output wire         st_poison,
    output wire         opnd_valid,
    input  wire         opnd_ready,
    output wire [511:0] opnd_data,
    output wire         opnd_poison,
    input  wire         res_valid,
    output wire         res_ready,
    input  wire [511:0] res_data,
    input  wire         res_poison,

    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire [2:0]   tile_opcode,
    input  wire         tile_thread,
    input  wire [2:0]   tile_index,
    input  wire [4:0]   tile_rows,
    input  wire [6:0]   tile_bytes,
    input  wire [8:0]   tile_base,
    input  wire [8:0]   tile_stride,
    input  wire [3:0]   tile_tag,
    output wire         sts_ld_done,
    output wire [3:0]   sts_ld_tag,
    output wire         sts_st_done,
    output wire [3:0]   sts_st_tag,
    output wire         sts_opnd_done,
    output wire [3:0]   sts_opnd_tag,
    output wire         sts_res_done,
    output wire [3:0]   sts_res_tag,
    output wire         sts_busy,
    output wire         sts_error,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp
);

    assign scan_out = '0;

    // ========================================================================
    // Model
    // ========================================================================

    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_error;

    trf_model model (
        .clk            (clk),
        .rst_n          (rst_n),
        .ld_valid       (ld_valid),
        .ld_ready       (ld_ready),
        .ld_data        (ld_data),
        .ld_poison      (ld_poison),
        .st_valid       (st_valid),
        .st_ready       (st_ready),
        .st_data        (st_data),
        .st_poison      (st_poison),
        .opnd_valid     (opnd_valid),
        .opnd_ready     (opnd_ready),
        .opnd_data      (opnd_data),
        .opnd_poison    (opnd_poison),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_poison     (res_poison),
        .tile_valid     (tile_valid),
        .tile_ready     (tile_ready),
        .tile_opcode    (tile_opcode),
        .tile_thread    (tile_thread),
        .tile_index     (tile_index),
        .tile_rows      (tile_rows),
        .tile_bytes     (tile_bytes),
        .tile_base      (tile_base),
        .tile_stride    (tile_stride),
        .tile_tag       (tile_tag),
        .sts_ld_done    (sts_ld_done),
        .sts_ld_tag     (sts_ld_tag),
        .sts_st_done    (sts_st_done),
        .sts_st_tag     (sts_st_tag),
        .sts_opnd_done  (sts_opnd_done),
        .sts_opnd_tag   (sts_opnd_tag),
        .sts_res_done   (sts_res_done),
        .sts_res_tag    (sts_res_tag),
        .sts_busy       (sts_busy),
        .sts_error      (sts_error),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

    // ========================================================================
    // AXI4-Lite side
    // ========================================================================

    logic        aw_have;
    logic        w_have;
    logic [11:0] aw_addr;
    logic [31:0] w_data;
    logic        busy;
    logic        request_toggle;
    logic        answer_seen;
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic        bvalid;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  resp;

    logic        answer_toggle;
    logic [31:0] answer_data;
    logic        answer_error;

    // ready from the second aclk edge that samples both resets high
    logic live;
    logic live_next;

    always @(posedge aclk) begin
        live_next <= aresetn && rst_n;
        live      <= live_next && aresetn && rst_n;
    end

    assign s_axi_awready = live && !busy && !aw_have;
    assign s_axi_wready  = live && !busy && !w_have;
    assign s_axi_arready = live && !busy && !aw_have && !w_have;
    assign s_axi_bvalid  = bvalid;
    assign s_axi_bresp   = bvalid ? resp : 2'b00;
    assign s_axi_rvalid  = rvalid;
    assign s_axi_rdata   = rdata;
    assign s_axi_rresp   = rvalid ? resp : 2'b00;

    always @(posedge aclk) begin
        if (!aresetn) begin
            aw_have        <= 1'b0;
            w_have         <= 1'b0;
            busy           <= 1'b0;
            bvalid         <= 1'b0;
            rvalid         <= 1'b0;
            answer_seen    <= answer_toggle;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_have <= 1'b1;
                aw_addr <= s_axi_awaddr;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                w_have <= 1'b1;
                w_data <= s_axi_wdata;
            end

            // one access at a time, handed to the clk side by a toggle
            if (!busy && aw_have && w_have) begin
                busy           <= 1'b1;
                aw_have        <= 1'b0;
                w_have         <= 1'b0;
                access_write   <= 1'b1;
                access_addr    <= aw_addr;
                access_wdata   <= w_data;
                request_toggle <= ~request_toggle;
            end else if (!busy && s_axi_arvalid && s_axi_arready) begin
                busy           <= 1'b1;
                access_write   <= 1'b0;
                access_addr    <= s_axi_araddr;
                request_toggle <= ~request_toggle;
            end

            if (busy && !bvalid && !rvalid && answer_toggle != answer_seen) begin
                answer_seen <= answer_toggle;
                resp        <= answer_error ? 2'b10 : 2'b00;
                rdata       <= answer_data;
                if (access_write) bvalid <= 1'b1;
                else rvalid <= 1'b1;
            end
            if (bvalid && s_axi_bready) begin
                bvalid <= 1'b0;
                busy   <= 1'b0;
            end
            if (rvalid && s_axi_rready) begin
                rvalid <= 1'b0;
                busy   <= 1'b0;
            end
        end
    end

    initial begin
        request_toggle = 1'b0;
        answer_toggle  = 1'b0;
        answer_seen    = 1'b0;
        reg_req        = 1'b0;
        live           = 1'b0;
        live_next      = 1'b0;
    end

    // ========================================================================
    // clk side: one cycle on the model's register port
    // ========================================================================

    logic request_seen;

    initial request_seen = 1'b0;

    always @(posedge clk) begin
        reg_req <= 1'b0;
        if (reg_req) begin
            answer_toggle <= ~answer_toggle;
        end else if (request_toggle != request_seen && rst_n) begin
            request_seen <= request_toggle;
            reg_req      <= 1'b1;
            reg_write    <= access_write;
            reg_addr     <= access_addr;
            reg_wdata    <= access_wdata;
        end
    end

    // The model's read data is combinational, so it is taken mid-cycle.
    always @(negedge clk) begin
        if (reg_req) begin
            answer_data  <= reg_rdata;
            answer_error <= reg_error;
        end
    end

endmodule
