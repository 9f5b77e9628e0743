// ============================================================================
// trf_arbiter.v            bank arbiter and queue occupancy shadow
// ============================================================================

`include "trf_defines.vh"

module trf_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  active,
    input  wire [3:0]  ready,
    input  wire [3:0]  bank_row,
    input  wire [31:0] bank_select,

    output wire [3:0]  issue,
    output wire [2:0]  bank_waits_inc
);

    localparam WQ_DEPTH = `TRF_WQ_DEPTH;

    localparam LD   = 0;
    localparam ST   = 1;
    localparam OPND = 2;
    localparam RES  = 3;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    wire [3:0] request      = active & ready;
    wire [3:0] bank_request = request & bank_row;
    wire [3:0] zero_issue   = request & ~bank_row;

    wire [7:0] ld_select   = bank_select[LD*8 +: 8];
    wire [7:0] st_select   = bank_select[ST*8 +: 8];
    wire [7:0] opnd_select = bank_select[OPND*8 +: 8];
    wire [7:0] res_select  = bank_select[RES*8 +: 8];

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------

    wire [7:0] full;

    // a full bank grants nothing
    wire ld_blocked   = |(full & ld_select);
    wire st_blocked   = |(full & st_select);
    wire opnd_blocked = |(full & opnd_select);
    wire res_blocked  = |(full & res_select);

    // read and write priority
    wire st_loses = bank_request[OPND] & |(opnd_select & st_select);
    wire ld_loses = bank_request[RES] & |(res_select & ld_select);

    wire [3:0] bank_grant;

    assign bank_grant[OPND] = bank_request[OPND] & ~opnd_blocked;
    assign bank_grant[ST]   = bank_request[ST] & ~st_blocked & ~st_loses;
    assign bank_grant[RES]  = bank_request[RES] & ~res_blocked;
    assign bank_grant[LD]   = bank_request[LD] & ~ld_blocked & ~ld_loses;

    assign issue = zero_issue | bank_grant;

    wire [3:0] waiting = bank_request & ~bank_grant;

    assign bank_waits_inc = {2'b00, waiting[0]} + {2'b00, waiting[1]} + {2'b00, waiting[2]} + {2'b00, waiting[3]};

    // ------------------------------------------------------------------------
    // Queue occupancy shadow
    // ------------------------------------------------------------------------

    wire [7:0] read_grant  = ({8{bank_grant[OPND]}} & opnd_select) | ({8{bank_grant[ST]}} & st_select);
    wire [7:0] write_grant = ({8{bank_grant[RES]}} & res_select) | ({8{bank_grant[LD]}} & ld_select);

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            reg [1:0] occupancy;
            reg       is_full;

            // the SRAM port drains when no read is granted
            wire drain = (occupancy != 2'd0) & ~read_grant[b];

            always @(posedge clk) begin
                if (!rst_n) begin
                    occupancy <= 2'd0;
                    is_full   <= 1'b0;
                end else if (write_grant[b] & ~drain) begin
                    occupancy <= occupancy + 2'd1;
                    is_full   <= (occupancy == WQ_DEPTH - 1);
                end else if (drain & ~write_grant[b]) begin
                    occupancy <= occupancy - 2'd1;
                    is_full   <= 1'b0;
                end
            end

            assign full[b] = is_full;
        end
    endgenerate

endmodule
