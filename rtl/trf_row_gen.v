// ============================================================================
// trf_row_gen.v            row generator of one stream
// ============================================================================

module trf_row_gen #(
    parameter ROW_MASK = 4'b0000
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [3:0]  start_tag,
    input  wire [6:0]  start_bytes,
    input  wire [4:0]  start_rows,
    input  wire [3:0]  start_last_row,
    input  wire [8:0]  start_base,
    input  wire [8:0]  start_stride,
    input  wire [3:0]  start_chase_valid,
    input  wire [19:0] start_chase_seq,
    input  wire [3:0]  start_chase_done,

    input  wire        issue,

    input  wire [3:0]  other_active,
    input  wire [19:0] other_issue_seq,
    input  wire [15:0] other_row,
    input  wire [3:0]  other_issue,
    input  wire [3:0]  other_finish,
    input  wire [3:0]  other_start,

    output reg         active,
    output reg         bank_row,
    output reg         last,
    output wire [2:0]  bank,
    output reg  [7:0]  bank_select,
    output wire [5:0]  entry,
    output reg  [6:0]  bytes,
    output reg  [3:0]  tag,
    output reg  [3:0]  row,
    output wire        chase_ok
);

    reg [4:0] rows;
    reg [3:0] last_row;
    reg [8:0] stride;
    reg [8:0] pool_row;

    // The following pool row is summed from registers while the grant is
    // formed, and the grant only selects between settled values.
    wire [8:0] pool_row_after = pool_row + stride;
    wire [3:0] row_after      = row + 4'd1;

    // ------------------------------------------------------------------------
    // Generator state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (issue & last) begin
            active <= 1'b0;
        end
    end

    // After the last row the state advances as if there were another one.
    // An idle generator requests nothing, and this keeps ~last out of the
    // select.
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_row    <= 1'b0;
            last        <= 1'b0;
            row         <= 4'd0;
            pool_row    <= 9'd0;
            bank_select <= 8'd0;
        end else if (start) begin
            bank_row    <= (start_rows != 5'd0);
            last        <= (start_last_row == 4'd0);
            row         <= 4'd0;
            pool_row    <= start_base;
            bank_select <= 8'd1 << start_base[2:0];
        end else if (issue) begin
            bank_row    <= ({1'b0, row_after} < rows);
            last        <= (row_after == last_row);
            row         <= row_after;
            pool_row    <= pool_row_after;
            bank_select <= 8'd1 << pool_row_after[2:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bytes    <= 7'd0;
            tag      <= 4'd0;
            rows     <= 5'd0;
            last_row <= 4'd0;
            stride   <= 9'd0;
        end else if (start) begin
            bytes    <= start_bytes;
            tag      <= start_tag;
            rows     <= start_rows;
            last_row <= start_last_row;
            stride   <= start_stride;
        end
    end

    assign bank  = pool_row[2:0];
    assign entry = pool_row[8:3];

    // ------------------------------------------------------------------------
    // Row by row order
    // ------------------------------------------------------------------------

    wire [3:0] chase_stream_ok;

    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_chase
            if (ROW_MASK[stream]) begin : g_used
                reg       chase_wait;
                reg       chase_done;
                reg       chase_in_generator;
                reg [4:0] chase_seq;

                wire [4:0] new_seq   = start_chase_seq[stream*5 +: 5];
                wire [4:0] issue_seq = other_issue_seq[stream*5 +: 5];
                wire [3:0] their_row = other_row[stream*4 +: 4];
                wire       advance   = other_issue[stream];
                wire       finish    = other_finish[stream];
                wire       enter     = other_start[stream];

                // Whether the chased op is in the other generator is kept as
                // a flag, set from compares of registered numbers, so no
                // number compare lies in the request path. That generator
                // holds op issue_seq, and the next op to start there takes
                // that number, or the one after it if the current op
                // finishes now.
                wire [4:0] next_seq = issue_seq + 5'd1;

                wire stays       = other_active[stream] & ~finish;
                wire is_now      = (issue_seq == chase_seq);
                wire is_next     = (next_seq == chase_seq);
                wire new_is_now  = (issue_seq == new_seq);
                wire new_is_next = (next_seq == new_seq);

                wire held_now   = stays & is_now;
                wire enters_now = enter & (finish ? is_next : is_now);
                wire held_new   = stays & new_is_now;
                wire enters_new = enter & (finish ? new_is_next : new_is_now);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        chase_wait         <= 1'b0;
                        chase_done         <= 1'b0;
                        chase_in_generator <= 1'b0;
                        chase_seq          <= 5'd0;
                    end else if (start) begin
                        chase_wait         <= start_chase_valid[stream];
                        chase_done         <= start_chase_done[stream];
                        chase_in_generator <= held_new | enters_new;
                        chase_seq          <= new_seq;
                    end else begin
                        chase_done         <= chase_done | (finish & chase_in_generator);
                        chase_in_generator <= held_now | enters_now;
                    end
                end

                // The compare of the two row counts is registered from
                // their next values, so the grant only selects between
                // compares of settled counts and the request sees a flag.
                // The other count then holds only rows issued before this
                // cycle. A count that wraps belongs to a last row, after
                // which the flag is not used until the next start, so the
                // compares ignore the wrap.
                reg chase_ahead;

                wire ahead_hold    = (their_row > row);
                wire ahead_issue   = (their_row > row_after);
                wire ahead_advance = (their_row >= row);
                wire ahead_start   = advance | (their_row != 4'd0);
                wire ahead_run     = issue ? (advance ? ahead_hold : ahead_issue)
                                           : (advance ? ahead_advance : ahead_hold);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        chase_ahead <= 1'b0;
                    end else if (enter) begin
                        chase_ahead <= 1'b0;
                    end else if (start) begin
                        chase_ahead <= ahead_start;
                    end else begin
                        chase_ahead <= ahead_run;
                    end
                end

                assign chase_stream_ok[stream] = ~chase_wait | chase_done | (chase_in_generator & chase_ahead);
            end else begin : g_unused
                assign chase_stream_ok[stream] = 1'b1;
            end
        end
    endgenerate

    assign chase_ok = &chase_stream_ok;

endmodule
