// ============================================================================
// trf_interlock.v          op numbering and per-tile order tracking
// ============================================================================

module trf_interlock (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  op_stream,
    input  wire        op_config,
    input  wire [15:0] op_tile_select,
    input  wire [4:0]  op_rows,
    input  wire [8:0]  op_base,
    input  wire [8:0]  op_stride,
    input  wire [4:0]  entry_rows,
    input  wire [8:0]  entry_base,
    input  wire [8:0]  entry_stride,

    input  wire [3:0]  number,
    input  wire [3:0]  complete,
    input  wire        opnd_finish,

    output wire [19:0] done_seq,
    output wire [4:0]  opnd_issue_seq,

    output wire [3:0]  order_valid,
    output wire [19:0] order_seq,
    output wire        chase_valid,
    output wire [4:0]  chase_seq,
    output wire        chase_done
);

    localparam LD   = 0;
    localparam ST   = 1;
    localparam OPND = 2;
    localparam RES  = 3;

    // ------------------------------------------------------------------------
    // Sequence counters
    // ------------------------------------------------------------------------

    // Ops of one stream are numbered, complete and finish issuing in order,
    // so a counter of each event gives the number of the op it concerns.
    wire [19:0] next_seq;
    wire [19:0] done_count;
    reg  [4:0]  opnd_issued;

    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_count
            reg [4:0] numbered;
            reg [4:0] completed;

            always @(posedge clk) begin
                if (!rst_n) begin
                    numbered  <= 5'd0;
                    completed <= 5'd0;
                end else begin
                    if (number[stream]) begin
                        numbered <= numbered + 5'd1;
                    end
                    if (complete[stream]) begin
                        completed <= completed + 5'd1;
                    end
                end
            end

            assign next_seq[stream*5 +: 5]   = numbered;
            assign done_count[stream*5 +: 5] = completed;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            opnd_issued <= 5'd0;
        end else if (opnd_finish) begin
            opnd_issued <= opnd_issued + 5'd1;
        end
    end

    assign done_seq       = done_count;
    assign opnd_issue_seq = opnd_issued;

    wire [4:0] number_seq = op_stream[LD]   ? next_seq[LD*5 +: 5]
                          : op_stream[ST]   ? next_seq[ST*5 +: 5]
                          : op_stream[OPND] ? next_seq[OPND*5 +: 5]
                          :                   next_seq[RES*5 +: 5];

    // ------------------------------------------------------------------------
    // Entry change by CONFIG
    // ------------------------------------------------------------------------

    // Only base, stride and rows decide whether an OPERAND op and a later
    // RESULT op copied the same entry, so a change of bytes alone is ignored.
    wire config_change = op_config
                       & ((op_rows != entry_rows) | (op_base != entry_base) | (op_stride != entry_stride));

    // ------------------------------------------------------------------------
    // Repeating tile rows
    // ------------------------------------------------------------------------

    // Kept beside the table and written with it, so the RESULT exception
    // needs no arithmetic on the entry read in the same cycle.
    wire config_repeats = ((op_stride == 9'd0) & (op_rows >= 5'd2))
                        | ((op_stride[7:0] == 8'd0) & (op_rows >= 5'd3))
                        | ((op_stride[6:0] == 7'd0) & (op_rows >= 5'd5))
                        | ((op_stride[5:0] == 6'd0) & (op_rows >= 5'd9));

    reg [15:0] repeats;

    always @(posedge clk) begin
        if (!rst_n) begin
            repeats <= 16'd0;
        end else if (op_config) begin
            repeats <= (repeats & ~op_tile_select) | ({16{config_repeats}} & op_tile_select);
        end
    end

    // ------------------------------------------------------------------------
    // Per-tile youngest uncompleted op of each stream
    // ------------------------------------------------------------------------

    // OPERAND ops are split into those that copied the entry as it stands
    // (current) and those accepted before its last change (stale). A CONFIG
    // that restores an earlier entry leaves the older ops stale, which is
    // the cheap side of the rule: the RESULT op then waits for completion.
    wire [15:0]     has_ld;
    wire [15:0]     has_st;
    wire [15:0]     has_current;
    wire [15:0]     has_stale;
    wire [15:0]     has_res;
    wire [16*5-1:0] seq_ld;
    wire [16*5-1:0] seq_st;
    wire [16*5-1:0] seq_current;
    wire [16*5-1:0] seq_stale;
    wire [16*5-1:0] seq_res;

    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : g_tile
            reg       ld_valid;
            reg       st_valid;
            reg       current_valid;
            reg       stale_valid;
            reg       res_valid;
            reg [4:0] ld_seq;
            reg [4:0] st_seq;
            reg [4:0] current_seq;
            reg [4:0] stale_seq;
            reg [4:0] res_seq;

            wire here = op_tile_select[tile];

            // completions clear
            wire ld_left      = ld_valid      & ~(complete[LD]   & (ld_seq      == done_count[LD*5 +: 5]));
            wire st_left      = st_valid      & ~(complete[ST]   & (st_seq      == done_count[ST*5 +: 5]));
            wire current_left = current_valid & ~(complete[OPND] & (current_seq == done_count[OPND*5 +: 5]));
            wire stale_left   = stale_valid   & ~(complete[OPND] & (stale_seq   == done_count[OPND*5 +: 5]));
            wire res_left     = res_valid     & ~(complete[RES]  & (res_seq     == done_count[RES*5 +: 5]));

            wire change = here & config_change;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ld_valid      <= 1'b0;
                    st_valid      <= 1'b0;
                    current_valid <= 1'b0;
                    stale_valid   <= 1'b0;
                    res_valid     <= 1'b0;
                end else begin
                    ld_valid      <= ld_left | (here & number[LD]);
                    st_valid      <= st_left | (here & number[ST]);
                    current_valid <= (current_left & ~change) | (here & number[OPND]);
                    stale_valid   <= stale_left | (current_left & change);
                    res_valid     <= res_left | (here & number[RES]);
                end
            end

            always @(posedge clk) begin
                if (here & number[LD]) begin
                    ld_seq <= number_seq;
                end
                if (here & number[ST]) begin
                    st_seq <= number_seq;
                end
                if (here & number[OPND]) begin
                    current_seq <= number_seq;
                end
                if (current_left & change) begin
                    stale_seq <= current_seq;
                end
                if (here & number[RES]) begin
                    res_seq <= number_seq;
                end
            end

            assign has_ld[tile]              = ld_valid;
            assign has_st[tile]              = st_valid;
            assign has_current[tile]         = current_valid;
            assign has_stale[tile]           = stale_valid;
            assign has_res[tile]             = res_valid;
            assign seq_ld[tile*5 +: 5]       = ld_seq;
            assign seq_st[tile*5 +: 5]       = st_seq;
            assign seq_current[tile*5 +: 5]  = current_seq;
            assign seq_stale[tile*5 +: 5]    = stale_seq;
            assign seq_res[tile*5 +: 5]      = res_seq;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dependences of the op in the op register
    // ------------------------------------------------------------------------

    function [4:0] pick_seq;
        input [16*5-1:0] seqs;
        input [15:0]     select;
        integer          t;
        begin
            pick_seq = 5'd0;
            for (t = 0; t < 16; t = t + 1) begin
                pick_seq = pick_seq | (seqs[t*5 +: 5] & {5{select[t]}});
            end
        end
    endfunction

    wire       tile_has_ld      = |(has_ld & op_tile_select);
    wire       tile_has_st      = |(has_st & op_tile_select);
    wire       tile_has_current = |(has_current & op_tile_select);
    wire       tile_has_stale   = |(has_stale & op_tile_select);
    wire       tile_has_res     = |(has_res & op_tile_select);
    wire [4:0] tile_seq_ld      = pick_seq(seq_ld, op_tile_select);
    wire [4:0] tile_seq_st      = pick_seq(seq_st, op_tile_select);
    wire [4:0] tile_seq_current = pick_seq(seq_current, op_tile_select);
    wire [4:0] tile_seq_stale   = pick_seq(seq_stale, op_tile_select);
    wire [4:0] tile_seq_res     = pick_seq(seq_res, op_tile_select);

    wire repeat_rows = |(repeats & op_tile_select);

    // RESULT behind an OPERAND op of the same copy
    wire excepted = op_stream[RES] & ~repeat_rows & tile_has_current;

    wire writer          = op_stream[LD] | op_stream[RES];
    wire follows_current = tile_has_current & ~excepted;

    assign order_valid[LD]   = tile_has_ld;
    assign order_valid[ST]   = writer & tile_has_st;
    assign order_valid[OPND] = writer & (follows_current | tile_has_stale);
    assign order_valid[RES]  = tile_has_res;

    assign order_seq[LD*5 +: 5]   = tile_seq_ld;
    assign order_seq[ST*5 +: 5]   = tile_seq_st;
    assign order_seq[OPND*5 +: 5] = follows_current ? tile_seq_current : tile_seq_stale;
    assign order_seq[RES*5 +: 5]  = tile_seq_res;

    // The OPERAND op has issued all its rows when the issue counter is past
    // it. At most eleven OPERAND ops are uncompleted, so the distance never
    // wraps into the upper half.
    wire [4:0] issued_distance = opnd_issued - tile_seq_current;

    assign chase_valid = excepted;
    assign chase_seq   = tile_seq_current;
    assign chase_done  = (issued_distance != 5'd0) & ~issued_distance[4];

endmodule
