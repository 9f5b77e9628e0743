// ============================================================================
// trf_row_gen.v            row generator of one stream
// ============================================================================

module trf_row_gen #(
    parameter CHASE = 0
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       start,
    input  wire [3:0] start_tag,
    input  wire [6:0] start_bytes,
    input  wire [4:0] start_rows,
    input  wire [3:0] start_last_row,
    input  wire [8:0] start_base,
    input  wire [8:0] start_stride,
    input  wire       start_chase_valid,
    input  wire [4:0] start_chase_seq,
    input  wire       start_chase_done,

    input  wire       issue,

    input  wire       opnd_active,
    input  wire [4:0] opnd_issue_seq,
    input  wire [3:0] opnd_row,
    input  wire       opnd_finish,
    input  wire       opnd_start,

    output reg        active,
    output reg        bank_row,
    output reg        last,
    output wire [2:0] bank,
    output reg  [7:0] bank_select,
    output wire [5:0] entry,
    output reg  [6:0] bytes,
    output reg  [3:0] tag,
    output reg  [3:0] row,
    output wire       chase_ok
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
    // RESULT chase of an OPERAND op
    // ------------------------------------------------------------------------

    generate
        if (CHASE) begin : g_chase
            reg       chase_wait;
            reg       chase_done;
            reg       chase_in_opnd;
            reg [4:0] chase_seq;

            // Whether the chased op is in the OPERAND generator is kept as a
            // flag, set from compares of registered numbers, so no number
            // compare lies in the request path. The generator holds op
            // opnd_issue_seq, and the next op to start there takes that
            // number, or the one after it if the current op finishes now.
            wire [4:0] opnd_next_seq = opnd_issue_seq + 5'd1;

            wire opnd_stays = opnd_active & ~opnd_finish;
            wire is_now      = (opnd_issue_seq == chase_seq);
            wire is_next     = (opnd_next_seq == chase_seq);
            wire new_is_now  = (opnd_issue_seq == start_chase_seq);
            wire new_is_next = (opnd_next_seq == start_chase_seq);

            wire held_now   = opnd_stays & is_now;
            wire enters_now = opnd_start & (opnd_finish ? is_next : is_now);
            wire held_new   = opnd_stays & new_is_now;
            wire enters_new = opnd_start & (opnd_finish ? new_is_next : new_is_now);

            always @(posedge clk) begin
                if (!rst_n) begin
                    chase_wait    <= 1'b0;
                    chase_done    <= 1'b0;
                    chase_in_opnd <= 1'b0;
                    chase_seq     <= 5'd0;
                end else if (start) begin
                    chase_wait    <= start_chase_valid;
                    chase_done    <= start_chase_done;
                    chase_in_opnd <= held_new | enters_new;
                    chase_seq     <= start_chase_seq;
                end else begin
                    chase_done    <= chase_done | (opnd_finish & chase_in_opnd);
                    chase_in_opnd <= held_now | enters_now;
                end
            end

            // The OPERAND row count is registered, so it counts only rows
            // issued before this cycle.
            assign chase_ok = ~chase_wait | chase_done | (chase_in_opnd & (opnd_row > row));
        end else begin : g_no_chase
            assign chase_ok = 1'b1;
        end
    endgenerate

endmodule
