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
    input  wire [3:0]  finish,

    output wire [19:0] done_seq,
    output wire [19:0] issue_seq,

    output wire [3:0]  order_valid,
    output wire [19:0] order_seq,
    output wire [3:0]  chase_valid,
    output wire [19:0] chase_seq,
    output wire [3:0]  chase_done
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
    // LOAD and RESULT ops complete as they finish issuing, so their
    // completion counter is also their issue counter.
    wire [19:0] next_seq;
    wire [19:0] done_count;
    wire [19:0] issued_count;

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

            if ((stream == ST) || (stream == OPND)) begin : g_reader
                reg [4:0] issued;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        issued <= 5'd0;
                    end else if (finish[stream]) begin
                        issued <= issued + 5'd1;
                    end
                end

                assign issued_count[stream*5 +: 5] = issued;
            end else begin : g_writer
                assign issued_count[stream*5 +: 5] = completed;
            end
        end
    endgenerate

    assign done_seq  = done_count;
    assign issue_seq = issued_count;

    wire [4:0] number_seq = op_stream[LD]   ? next_seq[LD*5 +: 5]
                          : op_stream[ST]   ? next_seq[ST*5 +: 5]
                          : op_stream[OPND] ? next_seq[OPND*5 +: 5]
                          :                   next_seq[RES*5 +: 5];

    // ------------------------------------------------------------------------
    // Entry change by CONFIG
    // ------------------------------------------------------------------------

    // Only base, stride and rows decide whether two ops copied the same
    // entry, so a change of bytes alone is ignored.
    wire config_change = op_config
                       & ((op_rows != entry_rows) | (op_base != entry_base) | (op_stride != entry_stride));

    // ------------------------------------------------------------------------
    // Repeating tile rows
    // ------------------------------------------------------------------------

    // Kept beside the table and written with it, so row by row order needs
    // no arithmetic on the entry read in the same cycle.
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

    // Ops are split into those that copied the entry as it stands (current)
    // and those accepted before its last change (stale). A CONFIG that
    // restores an earlier entry still leaves the older ops stale, because
    // a change came between. Stale ops complete before the current ones of
    // their stream, so the youngest of each kind is enough.
    wire [4*16-1:0]   has_current;
    wire [4*16-1:0]   has_stale;
    wire [4*16*5-1:0] seq_current;
    wire [4*16*5-1:0] seq_stale;

    genvar tile;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
            wire [4:0] done_now = done_count[stream*5 +: 5];

            for (tile = 0; tile < 16; tile = tile + 1) begin : g_tile
                reg       current_valid;
                reg       stale_valid;
                reg [4:0] current_seq;
                reg [4:0] stale_seq;

                wire here   = op_tile_select[tile];
                wire enter  = here & number[stream];
                wire change = here & config_change;

                // completions clear
                wire current_left = current_valid & ~(complete[stream] & (current_seq == done_now));
                wire stale_left   = stale_valid   & ~(complete[stream] & (stale_seq   == done_now));

                always @(posedge clk) begin
                    if (!rst_n) begin
                        current_valid <= 1'b0;
                        stale_valid   <= 1'b0;
                    end else begin
                        current_valid <= (current_left & ~change) | enter;
                        stale_valid   <= stale_left | (current_left & change);
                    end
                end

                always @(posedge clk) begin
                    if (enter) begin
                        current_seq <= number_seq;
                    end
                    if (current_left & change) begin
                        stale_seq <= current_seq;
                    end
                end

                assign has_current[stream*16 + tile]           = current_valid;
                assign has_stale[stream*16 + tile]             = stale_valid;
                assign seq_current[(stream*16 + tile)*5 +: 5] = current_seq;
                assign seq_stale[(stream*16 + tile)*5 +: 5]   = stale_seq;
            end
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

    wire repeat_rows = |(repeats & op_tile_select);
    wire writer      = op_stream[LD] | op_stream[RES];

    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_order
            wire       tile_has_current = |(has_current[stream*16 +: 16] & op_tile_select);
            wire       tile_has_stale   = |(has_stale[stream*16 +: 16] & op_tile_select);
            wire [4:0] tile_seq_current = pick_seq(seq_current[stream*80 +: 80], op_tile_select);
            wire [4:0] tile_seq_stale   = pick_seq(seq_stale[stream*80 +: 80], op_tile_select);

            // readers follow readers in no order
            wire ordered   = ((stream == LD) || (stream == RES)) ? 1'b1 : writer;
            wire row_order = tile_has_current & ~repeat_rows;
            wire whole_op  = tile_has_current & repeat_rows;

            // The generator of a stream runs its ops in order, so a row by
            // row dependence on the same stream needs no tracking.
            assign order_valid[stream]       = ordered & (whole_op | tile_has_stale);
            assign order_seq[stream*5 +: 5]  = whole_op ? tile_seq_current : tile_seq_stale;
            assign chase_valid[stream]       = ordered & row_order & ~op_stream[stream];
            assign chase_seq[stream*5 +: 5]  = tile_seq_current;

            // The op has issued all its rows when the issue counter is past
            // it. At most eleven ops of a stream are uncompleted, so the
            // distance never wraps into the upper half.
            wire [4:0] issued_distance = issued_count[stream*5 +: 5] - tile_seq_current;

            assign chase_done[stream] = (issued_distance != 5'd0) & ~issued_distance[4];
        end
    endgenerate

endmodule
