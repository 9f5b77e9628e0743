// ============================================================================
// trf_control.v            tile ops, row generators and bank arbiter
// ============================================================================

module trf_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_open,

    // tile ops
    input  wire        tile_valid,
    output wire        tile_ready,
    input  wire [2:0]  tile_opcode,
    input  wire        tile_thread,
    input  wire [2:0]  tile_index,
    input  wire [4:0]  tile_rows,
    input  wire [6:0]  tile_bytes,
    input  wire [8:0]  tile_base,
    input  wire [8:0]  tile_stride,
    input  wire [3:0]  tile_tag,

    // status
    output wire        sts_ld_done,
    output wire        sts_st_done,
    output wire        sts_opnd_done,
    output wire        sts_res_done,
    output wire [3:0]  sts_ld_tag,
    output wire [3:0]  sts_st_tag,
    output wire [3:0]  sts_opnd_tag,
    output wire [3:0]  sts_res_tag,
    output wire        sts_busy,

    // stream resources
    input  wire        ld_beat_avail,
    input  wire        res_beat_avail,
    input  wire        st_credit_avail,
    input  wire        opnd_credit_avail,
    input  wire        st_take_last,
    input  wire        opnd_take_last,
    input  wire [3:0]  st_take_tag,
    input  wire [3:0]  opnd_take_tag,

    // issue
    output wire        ld_issue,
    output wire        ld_issue_bank_row,
    output wire [2:0]  ld_issue_bank,
    output wire [5:0]  ld_issue_entry,
    output wire [6:0]  ld_issue_bytes,
    output wire        st_issue,
    output wire        st_issue_bank_row,
    output wire [2:0]  st_issue_bank,
    output wire [5:0]  st_issue_entry,
    output wire [6:0]  st_issue_bytes,
    output wire        st_issue_last,
    output wire [3:0]  st_issue_tag,
    output wire        opnd_issue,
    output wire        opnd_issue_bank_row,
    output wire [2:0]  opnd_issue_bank,
    output wire [5:0]  opnd_issue_entry,
    output wire [6:0]  opnd_issue_bytes,
    output wire        opnd_issue_last,
    output wire [3:0]  opnd_issue_tag,
    output wire        res_issue,
    output wire        res_issue_bank_row,
    output wire [2:0]  res_issue_bank,
    output wire [5:0]  res_issue_entry,
    output wire [6:0]  res_issue_bytes,

    // register block
    output wire        op_error,
    output wire [2:0]  bank_waits_inc,
    output wire [12:0] stream_state,
    input  wire [3:0]  table_rd_index,
    output wire [29:0] table_rd_data
);

    localparam LD   = 0;
    localparam ST   = 1;
    localparam OPND = 2;
    localparam RES  = 3;

    // ------------------------------------------------------------------------
    // Op register
    // ------------------------------------------------------------------------

    wire        op_full;
    wire        op_config;
    wire        op_drop;
    wire [3:0]  op_stream;
    wire [15:0] op_tile_select;
    wire [4:0]  op_rows;
    wire [6:0]  op_bytes;
    wire [8:0]  op_base;
    wire [8:0]  op_stride;
    wire [3:0]  op_tag;
    wire        accept_stream;
    wire [3:0]  leave;

    trf_tile_input u_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_open      (port_open),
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
        .op_leave       (|leave),
        .accept_stream  (accept_stream),
        .op_full        (op_full),
        .op_config      (op_config),
        .op_drop        (op_drop),
        .op_stream      (op_stream),
        .op_tile_select (op_tile_select),
        .op_rows        (op_rows),
        .op_bytes       (op_bytes),
        .op_base        (op_base),
        .op_stride      (op_stride),
        .op_tag         (op_tag)
    );

    assign op_error = op_drop;

    // ------------------------------------------------------------------------
    // Tile table
    // ------------------------------------------------------------------------

    wire [29:0] entry;
    wire [4:0]  entry_rows   = entry[4:0];
    wire [6:0]  entry_bytes  = entry[11:5];
    wire [8:0]  entry_base   = entry[20:12];
    wire [8:0]  entry_stride = entry[29:21];

    trf_tile_table u_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .write          (op_config),
        .write_select   (op_tile_select),
        .write_entry    ({op_stride, op_base, op_bytes, op_rows}),
        .read_select    (op_tile_select),
        .read_entry     (entry),
        .table_rd_index (table_rd_index),
        .table_rd_data  (table_rd_data)
    );

    // ------------------------------------------------------------------------
    // Order tracking
    // ------------------------------------------------------------------------

    wire [3:0]  issue;
    wire [3:0]  generator_active;
    wire [3:0]  generator_last;
    wire [3:0]  complete;
    wire [19:0] done_seq;
    wire [19:0] issue_seq;
    wire [3:0]  order_valid;
    wire [19:0] order_seq;
    wire [3:0]  chase_valid;
    wire [19:0] chase_seq;
    wire [3:0]  chase_done;

    wire [3:0] finish = issue & generator_last;

    assign complete[LD]   = finish[LD];
    assign complete[ST]   = st_take_last;
    assign complete[OPND] = opnd_take_last;
    assign complete[RES]  = finish[RES];

    trf_interlock u_interlock (
        .clk            (clk),
        .rst_n          (rst_n),
        .op_stream      (op_stream),
        .op_config      (op_config),
        .op_tile_select (op_tile_select),
        .op_rows        (op_rows),
        .op_base        (op_base),
        .op_stride      (op_stride),
        .entry_rows     (entry_rows),
        .entry_base     (entry_base),
        .entry_stride   (entry_stride),
        .number         (leave),
        .complete       (complete),
        .finish         (finish),
        .done_seq       (done_seq),
        .issue_seq      (issue_seq),
        .order_valid    (order_valid),
        .order_seq      (order_seq),
        .chase_valid    (chase_valid),
        .chase_seq      (chase_seq),
        .chase_done     (chase_done)
    );

    // ------------------------------------------------------------------------
    // Op queues and row generators
    // ------------------------------------------------------------------------

    wire [3:0]  start;
    wire [3:0]  generator_free = ~generator_active | finish;
    wire [7:0]  queue_count;
    wire [3:0]  generator_bank_row;
    wire [11:0] generator_bank;
    wire [31:0] generator_bank_select;
    wire [23:0] generator_entry;
    wire [27:0] generator_bytes;
    wire [15:0] generator_tag;
    wire [15:0] generator_row;
    wire [3:0]  chase_ok;

    wire [3:0] op_last_row = op_rows[3:0] - 4'd1;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            wire [3:0]  candidate_tag;
            wire [6:0]  candidate_bytes;
            wire [4:0]  candidate_rows;
            wire [3:0]  candidate_last_row;
            wire [8:0]  candidate_base;
            wire [8:0]  candidate_stride;
            wire [3:0]  candidate_chase_valid;
            wire [19:0] candidate_chase_seq;
            wire [3:0]  candidate_chase_done;

            // STORE and OPERAND ops follow only the writers of their tile.
            // An op of the same stream is followed row by row in the
            // generator itself, which starts the next op without a gap.
            localparam [3:0] ORDER_MASK = ((s == ST) || (s == OPND)) ? 4'b1001 : 4'b1111;
            localparam [3:0] ROW_MASK   = ORDER_MASK & ~(4'b0001 << s);

            trf_op_queue #(
                .ORDER_MASK (ORDER_MASK),
                .ROW_MASK   (ROW_MASK)
            ) u_queue (
                .clk                   (clk),
                .rst_n                 (rst_n),
                .in_valid              (op_stream[s]),
                .in_tag                (op_tag),
                .in_bytes              (entry_bytes),
                .in_rows               (entry_rows),
                .in_last_row           (op_last_row),
                .in_base               (entry_base),
                .in_stride             (entry_stride),
                .in_order_valid        (order_valid),
                .in_order_seq          (order_seq),
                .in_chase_valid        (chase_valid),
                .in_chase_seq          (chase_seq),
                .in_chase_done         (chase_done),
                .complete              (complete),
                .done_seq              (done_seq),
                .finish                (finish),
                .issue_seq             (issue_seq),
                .generator_free        (generator_free[s]),
                .leave                 (leave[s]),
                .start                 (start[s]),
                .count                 (queue_count[s*2 +: 2]),
                .candidate_tag         (candidate_tag),
                .candidate_bytes       (candidate_bytes),
                .candidate_rows        (candidate_rows),
                .candidate_last_row    (candidate_last_row),
                .candidate_base        (candidate_base),
                .candidate_stride      (candidate_stride),
                .candidate_chase_valid (candidate_chase_valid),
                .candidate_chase_seq   (candidate_chase_seq),
                .candidate_chase_done  (candidate_chase_done)
            );

            trf_row_gen #(
                .ROW_MASK (ROW_MASK)
            ) u_generator (
                .clk               (clk),
                .rst_n             (rst_n),
                .start             (start[s]),
                .start_tag         (candidate_tag),
                .start_bytes       (candidate_bytes),
                .start_rows        (candidate_rows),
                .start_last_row    (candidate_last_row),
                .start_base        (candidate_base),
                .start_stride      (candidate_stride),
                .start_chase_valid (candidate_chase_valid),
                .start_chase_seq   (candidate_chase_seq),
                .start_chase_done  (candidate_chase_done),
                .issue             (issue[s]),
                .other_active      (generator_active),
                .other_issue_seq   (issue_seq),
                .other_row         (generator_row),
                .other_issue       (issue),
                .other_finish      (finish),
                .other_start       (start),
                .active            (generator_active[s]),
                .bank_row          (generator_bank_row[s]),
                .last              (generator_last[s]),
                .bank              (generator_bank[s*3 +: 3]),
                .bank_select       (generator_bank_select[s*8 +: 8]),
                .entry             (generator_entry[s*6 +: 6]),
                .bytes             (generator_bytes[s*7 +: 7]),
                .tag               (generator_tag[s*4 +: 4]),
                .row               (generator_row[s*4 +: 4]),
                .chase_ok          (chase_ok[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank arbiter
    // ------------------------------------------------------------------------

    wire [3:0] ready;

    assign ready[LD]   = ld_beat_avail & chase_ok[LD];
    assign ready[ST]   = st_credit_avail & chase_ok[ST];
    assign ready[OPND] = opnd_credit_avail & chase_ok[OPND];
    assign ready[RES]  = res_beat_avail & chase_ok[RES];

    trf_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .active         (generator_active),
        .ready          (ready),
        .bank_row       (generator_bank_row),
        .bank_select    (generator_bank_select),
        .issue          (issue),
        .bank_waits_inc (bank_waits_inc)
    );

    // ------------------------------------------------------------------------
    // Issue outputs
    // ------------------------------------------------------------------------

    assign ld_issue            = issue[LD];
    assign ld_issue_bank_row   = generator_bank_row[LD];
    assign ld_issue_bank       = generator_bank[LD*3 +: 3];
    assign ld_issue_entry      = generator_entry[LD*6 +: 6];
    assign ld_issue_bytes      = generator_bytes[LD*7 +: 7];

    assign st_issue            = issue[ST];
    assign st_issue_bank_row   = generator_bank_row[ST];
    assign st_issue_bank       = generator_bank[ST*3 +: 3];
    assign st_issue_entry      = generator_entry[ST*6 +: 6];
    assign st_issue_bytes      = generator_bytes[ST*7 +: 7];
    assign st_issue_last       = generator_last[ST];
    assign st_issue_tag        = generator_tag[ST*4 +: 4];

    assign opnd_issue          = issue[OPND];
    assign opnd_issue_bank_row = generator_bank_row[OPND];
    assign opnd_issue_bank     = generator_bank[OPND*3 +: 3];
    assign opnd_issue_entry    = generator_entry[OPND*6 +: 6];
    assign opnd_issue_bytes    = generator_bytes[OPND*7 +: 7];
    assign opnd_issue_last     = generator_last[OPND];
    assign opnd_issue_tag      = generator_tag[OPND*4 +: 4];

    assign res_issue           = issue[RES];
    assign res_issue_bank_row  = generator_bank_row[RES];
    assign res_issue_bank      = generator_bank[RES*3 +: 3];
    assign res_issue_entry     = generator_entry[RES*6 +: 6];
    assign res_issue_bytes     = generator_bytes[RES*7 +: 7];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire [15:0] complete_tag = {generator_tag[RES*4 +: 4], opnd_take_tag, st_take_tag, generator_tag[LD*4 +: 4]};

    trf_status u_status (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_open     (port_open),
        .accept_stream (accept_stream),
        .complete      (complete),
        .complete_tag  (complete_tag),
        .sts_ld_done   (sts_ld_done),
        .sts_st_done   (sts_st_done),
        .sts_opnd_done (sts_opnd_done),
        .sts_res_done  (sts_res_done),
        .sts_ld_tag    (sts_ld_tag),
        .sts_st_tag    (sts_st_tag),
        .sts_opnd_tag  (sts_opnd_tag),
        .sts_res_tag   (sts_res_tag),
        .sts_busy      (sts_busy)
    );

    assign stream_state = {op_full, queue_count, generator_active};

endmodule
