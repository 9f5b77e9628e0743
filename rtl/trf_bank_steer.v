// ============================================================================
// trf_bank_steer.v         per-bank request registers and write select
// ============================================================================

module trf_bank_steer (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               ld_issue,
    input  wire               ld_issue_bank_row,
    input  wire               res_issue,
    input  wire               res_issue_bank_row,

    input  wire               ld_bus_valid,
    input  wire [2:0]         ld_bus_bank,
    input  wire [5:0]         ld_bus_entry,
    input  wire [6:0]         ld_bus_bytes,
    input  wire [511:0]       ld_bus_data,
    input  wire               ld_bus_poison,

    input  wire               res_bus_valid,
    input  wire [2:0]         res_bus_bank,
    input  wire [5:0]         res_bus_entry,
    input  wire [6:0]         res_bus_bytes,
    input  wire [511:0]       res_bus_data,
    input  wire               res_bus_poison,

    input  wire               st_issue,
    input  wire               st_issue_bank_row,
    input  wire [2:0]         st_issue_bank,
    input  wire [5:0]         st_issue_entry,
    input  wire [6:0]         st_issue_bytes,

    input  wire               opnd_issue,
    input  wire               opnd_issue_bank_row,
    input  wire [2:0]         opnd_issue_bank,
    input  wire [5:0]         opnd_issue_entry,
    input  wire [6:0]         opnd_issue_bytes,

    input  wire               inject_armed,
    input  wire [9:0]         inject_a,
    input  wire               inject_a_en,
    input  wire [9:0]         inject_b,
    input  wire               inject_b_en,
    output wire               inject_take,

    output reg  [7:0]         req_rd_valid,
    output reg  [8*6-1:0]     req_rd_entry,
    output reg  [8*7-1:0]     req_rd_bytes,

    output reg  [7:0]         req_wr_valid,
    output reg  [8*6-1:0]     req_wr_entry,
    output reg  [8*7-1:0]     req_wr_bytes,
    output reg  [8*512-1:0]   req_wr_data,
    output reg  [7:0]         req_wr_poison,
    output reg  [8*10-1:0]    req_wr_flip_a,
    output reg  [7:0]         req_wr_flip_a_en,
    output reg  [8*10-1:0]    req_wr_flip_b,
    output reg  [7:0]         req_wr_flip_b_en
);

    // ------------------------------------------------------------------------
    // Read request registers
    // ------------------------------------------------------------------------

    // The arbiter grants at most one read to a bank in a cycle, so the
    // operand hit alone chooses between the two read streams.
    reg [7:0]     opnd_hit;
    reg [7:0]     st_hit;
    reg [8*6-1:0] rd_entry_next;
    reg [8*7-1:0] rd_bytes_next;

    always @(*) begin : read_decode
        integer bank;

        for (bank = 0; bank < 8; bank = bank + 1) begin
            opnd_hit[bank]             = opnd_issue && opnd_issue_bank_row && (opnd_issue_bank == bank[2:0]);
            st_hit[bank]               = st_issue && st_issue_bank_row && (st_issue_bank == bank[2:0]);
            rd_entry_next[6*bank +: 6] = opnd_hit[bank] ? opnd_issue_entry : st_issue_entry;
            rd_bytes_next[7*bank +: 7] = opnd_hit[bank] ? opnd_issue_bytes : st_issue_bytes;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            req_rd_valid <= 8'd0;
        end else begin
            req_rd_valid <= opnd_hit | st_hit;
        end
    end

    always @(posedge clk) begin
        req_rd_entry <= rd_entry_next;
        req_rd_bytes <= rd_bytes_next;
    end

    // ------------------------------------------------------------------------
    // Injection capture
    // ------------------------------------------------------------------------

    wire ld_write  = ld_issue && ld_issue_bank_row;
    wire res_write = res_issue && res_issue_bank_row;

    assign inject_take = inject_armed && (ld_write || res_write);

    reg       flip_on_ld;
    reg       flip_on_res;
    reg [9:0] flip_a;
    reg       flip_a_en;
    reg [9:0] flip_b;
    reg       flip_b_en;

    always @(posedge clk) begin
        if (!rst_n) begin
            flip_on_ld  <= 1'b0;
            flip_on_res <= 1'b0;
        end else begin
            flip_on_ld  <= inject_take && !res_write;
            flip_on_res <= inject_take && res_write;
        end
    end

    always @(posedge clk) begin
        flip_a    <= inject_a;
        flip_a_en <= inject_a_en;
        flip_b    <= inject_b;
        flip_b_en <= inject_b_en;
    end

    // ------------------------------------------------------------------------
    // Write select
    // ------------------------------------------------------------------------

    // The bus registers already hold the row issued in the grant cycle, so
    // the select is decoded from them and left unregistered.
    reg [7:0] ld_target;
    reg [7:0] res_target;
    reg [7:0] flip_target;

    always @(*) begin : write_decode
        integer bank;

        for (bank = 0; bank < 8; bank = bank + 1) begin
            ld_target[bank]              = ld_bus_valid && (ld_bus_bank == bank[2:0]);
            res_target[bank]             = res_bus_valid && (res_bus_bank == bank[2:0]);
            flip_target[bank]            = (flip_on_ld && ld_target[bank]) || (flip_on_res && res_target[bank]);

            req_wr_valid[bank]           = ld_target[bank] || res_target[bank];
            req_wr_entry[6*bank +: 6]    = res_target[bank] ? res_bus_entry : ld_bus_entry;
            req_wr_bytes[7*bank +: 7]    = res_target[bank] ? res_bus_bytes : ld_bus_bytes;
            req_wr_data[512*bank +: 512] = res_target[bank] ? res_bus_data : ld_bus_data;
            req_wr_poison[bank]          = res_target[bank] ? res_bus_poison : ld_bus_poison;

            req_wr_flip_a[10*bank +: 10] = flip_a;
            req_wr_flip_a_en[bank]       = flip_target[bank] && flip_a_en;
            req_wr_flip_b[10*bank +: 10] = flip_b;
            req_wr_flip_b_en[bank]       = flip_target[bank] && flip_b_en;
        end
    end

endmodule
