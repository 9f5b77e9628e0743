// ============================================================================
// trf_op_queue.v           two-op queue and op start of one stream
// ============================================================================

module trf_op_queue #(
    parameter ORDER_MASK = 4'b1111,
    parameter ROW_MASK   = 4'b0000
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [3:0]  in_tag,
    input  wire [6:0]  in_bytes,
    input  wire [4:0]  in_rows,
    input  wire [3:0]  in_last_row,
    input  wire [8:0]  in_base,
    input  wire [8:0]  in_stride,
    input  wire [3:0]  in_order_valid,
    input  wire [19:0] in_order_seq,
    input  wire [3:0]  in_chase_valid,
    input  wire [19:0] in_chase_seq,
    input  wire [3:0]  in_chase_done,

    input  wire [3:0]  complete,
    input  wire [19:0] done_seq,
    input  wire [3:0]  finish,
    input  wire [19:0] issue_seq,

    input  wire        generator_free,
    output wire        leave,
    output wire        start,
    output reg  [1:0]  count,

    output wire [3:0]  candidate_tag,
    output wire [6:0]  candidate_bytes,
    output wire [4:0]  candidate_rows,
    output wire [3:0]  candidate_last_row,
    output wire [8:0]  candidate_base,
    output wire [8:0]  candidate_stride,
    output wire [3:0]  candidate_chase_valid,
    output wire [19:0] candidate_chase_seq,
    output wire [3:0]  candidate_chase_done
);

    // ------------------------------------------------------------------------
    // Op start and queue moves
    // ------------------------------------------------------------------------

    // Slots are written whenever the op register op leaves, also when it
    // starts at once, so that no slot write waits for the grant. Only the
    // count and the head pointer follow the start.
    reg        head;
    wire [1:0] slot_order_ok;
    wire       queued       = (count != 2'd0);
    wire       head_ok      = head ? slot_order_ok[1] : slot_order_ok[0];
    wire       in_ok        = ~|(in_order_valid & ORDER_MASK);
    wire       candidate_ok = queued ? head_ok : in_ok;

    assign start = (queued | in_valid) & candidate_ok & generator_free;
    assign leave = in_valid & ~count[1];

    wire       pop        = start & queued;
    wire       stay       = leave & ~(start & ~queued);
    wire [1:0] write_slot = {leave & (head ^ count[0]), leave & ~(head ^ count[0])};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            head  <= 1'b0;
        end else begin
            if (stay & ~pop) begin
                count <= count + 2'd1;
            end else if (pop & ~stay) begin
                count <= count - 2'd1;
            end
            head <= head ^ pop;
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    wire [37:0] in_fields = {in_tag, in_bytes, in_rows, in_last_row, in_base, in_stride};
    wire [75:0] slot_fields;
    wire [7:0]  slot_chase;
    wire [39:0] slot_chase_seq;
    wire [7:0]  slot_chase_done;
    wire [3:0]  in_chase_done_now;

    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_in_chase
            wire issued_now = finish[stream] & (in_chase_seq[stream*5 +: 5] == issue_seq[stream*5 +: 5]);

            assign in_chase_done_now[stream] = in_chase_done[stream] | issued_now;
        end
    endgenerate

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            reg [37:0] fields;

            always @(posedge clk) begin
                if (write_slot[slot]) begin
                    fields <= in_fields;
                end
            end

            assign slot_fields[slot*38 +: 38] = fields;

            // Order dependences clear for good when their op completes.
            // The number is compared only while the bit is set, so a
            // wrapped number never revives one.
            wire [3:0] order_pending;

            for (stream = 0; stream < 4; stream = stream + 1) begin : g_order
                if (ORDER_MASK[stream]) begin : g_used
                    reg       pending;
                    reg [4:0] seq;

                    wire [4:0] done_now = done_seq[stream*5 +: 5];
                    wire [4:0] in_seq   = in_order_seq[stream*5 +: 5];
                    wire       in_keep  = in_order_valid[stream] & ~(complete[stream] & (in_seq == done_now));
                    wire       keep     = pending & ~(complete[stream] & (seq == done_now));

                    always @(posedge clk) begin
                        if (!rst_n) begin
                            pending <= 1'b0;
                        end else if (write_slot[slot]) begin
                            pending <= in_keep;
                        end else begin
                            pending <= keep;
                        end
                    end

                    always @(posedge clk) begin
                        if (write_slot[slot]) begin
                            seq <= in_seq;
                        end
                    end

                    assign order_pending[stream] = pending;
                end else begin : g_unused
                    assign order_pending[stream] = 1'b0;
                end
            end

            assign slot_order_ok[slot] = ~|order_pending;

            // Row by row dependences. The flag tells that the op has issued
            // all its rows, so the number is not compared after it wraps.
            for (stream = 0; stream < 4; stream = stream + 1) begin : g_chase
                if (ROW_MASK[stream]) begin : g_used
                    reg       chase;
                    reg       chase_done;
                    reg [4:0] chase_seq;

                    wire issued_now     = finish[stream] & (chase_seq == issue_seq[stream*5 +: 5]);
                    wire chase_done_now = chase_done | issued_now;

                    always @(posedge clk) begin
                        if (!rst_n) begin
                            chase      <= 1'b0;
                            chase_done <= 1'b0;
                        end else if (write_slot[slot]) begin
                            chase      <= in_chase_valid[stream];
                            chase_done <= in_chase_done_now[stream];
                        end else begin
                            chase_done <= chase_done_now;
                        end
                    end

                    always @(posedge clk) begin
                        if (write_slot[slot]) begin
                            chase_seq <= in_chase_seq[stream*5 +: 5];
                        end
                    end

                    assign slot_chase[slot*4 + stream]               = chase;
                    assign slot_chase_seq[(slot*4 + stream)*5 +: 5] = chase_seq;
                    assign slot_chase_done[slot*4 + stream]          = chase_done_now;
                end else begin : g_unused
                    assign slot_chase[slot*4 + stream]               = 1'b0;
                    assign slot_chase_seq[(slot*4 + stream)*5 +: 5] = 5'd0;
                    assign slot_chase_done[slot*4 + stream]          = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Candidate
    // ------------------------------------------------------------------------

    wire [37:0] head_fields      = head ? slot_fields[75:38] : slot_fields[37:0];
    wire [37:0] candidate_fields = queued ? head_fields : in_fields;

    assign candidate_tag      = candidate_fields[37:34];
    assign candidate_bytes    = candidate_fields[33:27];
    assign candidate_rows     = candidate_fields[26:22];
    assign candidate_last_row = candidate_fields[21:18];
    assign candidate_base     = candidate_fields[17:9];
    assign candidate_stride   = candidate_fields[8:0];

    wire [3:0]  head_chase      = head ? slot_chase[7:4] : slot_chase[3:0];
    wire [19:0] head_chase_seq  = head ? slot_chase_seq[39:20] : slot_chase_seq[19:0];
    wire [3:0]  head_chase_done = head ? slot_chase_done[7:4] : slot_chase_done[3:0];

    assign candidate_chase_valid = ROW_MASK & (queued ? head_chase : in_chase_valid);
    assign candidate_chase_seq   = queued ? head_chase_seq : in_chase_seq;
    assign candidate_chase_done  = ROW_MASK & (queued ? head_chase_done : in_chase_done_now);

endmodule
