// ============================================================================
// trf.v                    Majorca-TRF top level
// ============================================================================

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

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    wire         rst_unit_n;
    wire [7:0]   rst_bank_n;
    wire         port_open;
    wire         areset_clk_n;
    wire         arst_unit_n;
    wire         rst_aclk_n;

    wire         ld_issue;
    wire         ld_issue_bank_row;
    wire [2:0]   ld_issue_bank;
    wire [5:0]   ld_issue_entry;
    wire [6:0]   ld_issue_bytes;
    wire         st_issue;
    wire         st_issue_bank_row;
    wire [2:0]   st_issue_bank;
    wire [5:0]   st_issue_entry;
    wire [6:0]   st_issue_bytes;
    wire         st_issue_last;
    wire [3:0]   st_issue_tag;
    wire         opnd_issue;
    wire         opnd_issue_bank_row;
    wire [2:0]   opnd_issue_bank;
    wire [5:0]   opnd_issue_entry;
    wire [6:0]   opnd_issue_bytes;
    wire         opnd_issue_last;
    wire [3:0]   opnd_issue_tag;
    wire         res_issue;
    wire         res_issue_bank_row;
    wire [2:0]   res_issue_bank;
    wire [5:0]   res_issue_entry;
    wire [6:0]   res_issue_bytes;

    wire         ld_beat_avail;
    wire         res_beat_avail;
    wire         st_credit_avail;
    wire         opnd_credit_avail;
    wire         st_take_last;
    wire         opnd_take_last;
    wire [3:0]   st_take_tag;
    wire [3:0]   opnd_take_tag;
    wire         ld_beat_taken;
    wire         st_beat_taken;
    wire         opnd_beat_taken;
    wire         res_beat_taken;

    wire         ld_bus_valid;
    wire [2:0]   ld_bus_bank;
    wire [5:0]   ld_bus_entry;
    wire [6:0]   ld_bus_bytes;
    wire [511:0] ld_bus_data;
    wire         ld_bus_poison;
    wire         res_bus_valid;
    wire [2:0]   res_bus_bank;
    wire [5:0]   res_bus_entry;
    wire [6:0]   res_bus_bytes;
    wire [511:0] res_bus_data;
    wire         res_bus_poison;

    wire         op_error;
    wire [2:0]   bank_waits_inc;
    wire [12:0]  stream_state;
    wire [3:0]   table_rd_index;
    wire [29:0]  table_rd_data;
    wire         inject_take;
    wire         inject_armed;
    wire [9:0]   inject_a;
    wire         inject_a_en;
    wire [9:0]   inject_b;
    wire         inject_b_en;
    wire         err_any;

    wire         reg_req_toggle;
    wire         reg_req_write;
    wire [9:0]   reg_req_addr;
    wire [31:0]  reg_req_wdata;
    wire         reg_ack_toggle;
    wire [31:0]  reg_ack_rdata;
    wire         reg_ack_error;

    // ------------------------------------------------------------------------
    // Partition buses, bank b in slice b
    // ------------------------------------------------------------------------

    wire [7:0]       req_rd_valid;
    wire [8*6-1:0]   req_rd_entry;
    wire [8*7-1:0]   req_rd_bytes;
    wire [7:0]       req_wr_valid;
    wire [8*6-1:0]   req_wr_entry;
    wire [8*7-1:0]   req_wr_bytes;
    wire [8*512-1:0] req_wr_data;
    wire [7:0]       req_wr_poison;
    wire [8*10-1:0]  req_wr_flip_a;
    wire [7:0]       req_wr_flip_a_en;
    wire [8*10-1:0]  req_wr_flip_b;
    wire [7:0]       req_wr_flip_b_en;

    wire [7:0]       bank_rd_valid;
    wire [8*512-1:0] bank_rd_data;
    wire [7:0]       bank_rd_poison;
    wire [7:0]       bank_rd_corrected;
    wire [7:0]       bank_rd_uncorrectable;
    wire [8*6-1:0]   bank_rd_entry;
    wire [8*20-1:0]  bank_rd_syndrome;

    // ------------------------------------------------------------------------
    // Port gating and scan
    // ------------------------------------------------------------------------

    assign sts_error = err_any && port_open;

    // Tied low in RTL because the top level's chains are stitched after
    // synthesis.
    assign scan_out[80:64] = 17'd0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    trf_reset u_reset (
        .clk          (clk),
        .aclk         (aclk),
        .rst_n        (rst_n),
        .aresetn      (aresetn),
        .rst_port_n   (),
        .rst_unit_n   (rst_unit_n),
        .rst_bank_n   (rst_bank_n),
        .port_open    (port_open),
        .areset_clk_n (areset_clk_n),
        .arst_unit_n  (arst_unit_n),
        .rst_aclk_n   (rst_aclk_n)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    trf_control u_control (
        .clk                 (clk),
        .rst_n               (rst_unit_n),
        .port_open           (port_open),
        .tile_valid          (tile_valid),
        .tile_ready          (tile_ready),
        .tile_opcode         (tile_opcode),
        .tile_thread         (tile_thread),
        .tile_index          (tile_index),
        .tile_rows           (tile_rows),
        .tile_bytes          (tile_bytes),
        .tile_base           (tile_base),
        .tile_stride         (tile_stride),
        .tile_tag            (tile_tag),
        .sts_ld_done         (sts_ld_done),
        .sts_st_done         (sts_st_done),
        .sts_opnd_done       (sts_opnd_done),
        .sts_res_done        (sts_res_done),
        .sts_ld_tag          (sts_ld_tag),
        .sts_st_tag          (sts_st_tag),
        .sts_opnd_tag        (sts_opnd_tag),
        .sts_res_tag         (sts_res_tag),
        .sts_busy            (sts_busy),
        .ld_beat_avail       (ld_beat_avail),
        .res_beat_avail      (res_beat_avail),
        .st_credit_avail     (st_credit_avail),
        .opnd_credit_avail   (opnd_credit_avail),
        .st_take_last        (st_take_last),
        .opnd_take_last      (opnd_take_last),
        .st_take_tag         (st_take_tag),
        .opnd_take_tag       (opnd_take_tag),
        .ld_issue            (ld_issue),
        .ld_issue_bank_row   (ld_issue_bank_row),
        .ld_issue_bank       (ld_issue_bank),
        .ld_issue_entry      (ld_issue_entry),
        .ld_issue_bytes      (ld_issue_bytes),
        .st_issue            (st_issue),
        .st_issue_bank_row   (st_issue_bank_row),
        .st_issue_bank       (st_issue_bank),
        .st_issue_entry      (st_issue_entry),
        .st_issue_bytes      (st_issue_bytes),
        .st_issue_last       (st_issue_last),
        .st_issue_tag        (st_issue_tag),
        .opnd_issue          (opnd_issue),
        .opnd_issue_bank_row (opnd_issue_bank_row),
        .opnd_issue_bank     (opnd_issue_bank),
        .opnd_issue_entry    (opnd_issue_entry),
        .opnd_issue_bytes    (opnd_issue_bytes),
        .opnd_issue_last     (opnd_issue_last),
        .opnd_issue_tag      (opnd_issue_tag),
        .res_issue           (res_issue),
        .res_issue_bank_row  (res_issue_bank_row),
        .res_issue_bank      (res_issue_bank),
        .res_issue_entry     (res_issue_entry),
        .res_issue_bytes     (res_issue_bytes),
        .op_error            (op_error),
        .bank_waits_inc      (bank_waits_inc),
        .stream_state        (stream_state),
        .table_rd_index      (table_rd_index),
        .table_rd_data       (table_rd_data)
    );

    // ------------------------------------------------------------------------
    // Write streams
    // ------------------------------------------------------------------------

    trf_write_port #(
        .BEATS (3)
    ) u_ld_port (
        .clk            (clk),
        .rst_n          (rst_unit_n),
        .scan_en        (scan_en),
        .port_open      (port_open),
        .in_valid       (ld_valid),
        .in_ready       (ld_ready),
        .in_data        (ld_data),
        .in_poison      (ld_poison),
        .issue          (ld_issue),
        .issue_bank_row (ld_issue_bank_row),
        .issue_bank     (ld_issue_bank),
        .issue_entry    (ld_issue_entry),
        .issue_bytes    (ld_issue_bytes),
        .beat_avail     (ld_beat_avail),
        .beat_taken     (ld_beat_taken),
        .bus_valid      (ld_bus_valid),
        .bus_bank       (ld_bus_bank),
        .bus_entry      (ld_bus_entry),
        .bus_bytes      (ld_bus_bytes),
        .bus_data       (ld_bus_data),
        .bus_poison     (ld_bus_poison)
    );

    trf_write_port u_res_port (
        .clk            (clk),
        .rst_n          (rst_unit_n),
        .scan_en        (scan_en),
        .port_open      (port_open),
        .in_valid       (res_valid),
        .in_ready       (res_ready),
        .in_data        (res_data),
        .in_poison      (res_poison),
        .issue          (res_issue),
        .issue_bank_row (res_issue_bank_row),
        .issue_bank     (res_issue_bank),
        .issue_entry    (res_issue_entry),
        .issue_bytes    (res_issue_bytes),
        .beat_avail     (res_beat_avail),
        .beat_taken     (res_beat_taken),
        .bus_valid      (res_bus_valid),
        .bus_bank       (res_bus_bank),
        .bus_entry      (res_bus_entry),
        .bus_bytes      (res_bus_bytes),
        .bus_data       (res_bus_data),
        .bus_poison     (res_bus_poison)
    );

    // ------------------------------------------------------------------------
    // Bank steering
    // ------------------------------------------------------------------------

    trf_bank_steer u_steer (
        .clk                 (clk),
        .rst_n               (rst_unit_n),
        .ld_issue            (ld_issue),
        .ld_issue_bank_row   (ld_issue_bank_row),
        .res_issue           (res_issue),
        .res_issue_bank_row  (res_issue_bank_row),
        .ld_bus_valid        (ld_bus_valid),
        .ld_bus_bank         (ld_bus_bank),
        .ld_bus_entry        (ld_bus_entry),
        .ld_bus_bytes        (ld_bus_bytes),
        .ld_bus_data         (ld_bus_data),
        .ld_bus_poison       (ld_bus_poison),
        .res_bus_valid       (res_bus_valid),
        .res_bus_bank        (res_bus_bank),
        .res_bus_entry       (res_bus_entry),
        .res_bus_bytes       (res_bus_bytes),
        .res_bus_data        (res_bus_data),
        .res_bus_poison      (res_bus_poison),
        .st_issue            (st_issue),
        .st_issue_bank_row   (st_issue_bank_row),
        .st_issue_bank       (st_issue_bank),
        .st_issue_entry      (st_issue_entry),
        .st_issue_bytes      (st_issue_bytes),
        .opnd_issue          (opnd_issue),
        .opnd_issue_bank_row (opnd_issue_bank_row),
        .opnd_issue_bank     (opnd_issue_bank),
        .opnd_issue_entry    (opnd_issue_entry),
        .opnd_issue_bytes    (opnd_issue_bytes),
        .inject_armed        (inject_armed),
        .inject_a            (inject_a),
        .inject_a_en         (inject_a_en),
        .inject_b            (inject_b),
        .inject_b_en         (inject_b_en),
        .inject_take         (inject_take),
        .req_rd_valid        (req_rd_valid),
        .req_rd_entry        (req_rd_entry),
        .req_rd_bytes        (req_rd_bytes),
        .req_wr_valid        (req_wr_valid),
        .req_wr_entry        (req_wr_entry),
        .req_wr_bytes        (req_wr_bytes),
        .req_wr_data         (req_wr_data),
        .req_wr_poison       (req_wr_poison),
        .req_wr_flip_a       (req_wr_flip_a),
        .req_wr_flip_a_en    (req_wr_flip_a_en),
        .req_wr_flip_b       (req_wr_flip_b),
        .req_wr_flip_b_en    (req_wr_flip_b_en)
    );

    // ------------------------------------------------------------------------
    // Bank partitions
    // ------------------------------------------------------------------------

    trf_bank u_bank_0 (
        .clk              (clk),
        .rst_n            (rst_bank_n[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:0]),
        .scan_out         (scan_out[7:0]),
        .req_rd_valid     (req_rd_valid[0]),
        .req_rd_entry     (req_rd_entry[5:0]),
        .req_rd_bytes     (req_rd_bytes[6:0]),
        .req_wr_valid     (req_wr_valid[0]),
        .req_wr_entry     (req_wr_entry[5:0]),
        .req_wr_bytes     (req_wr_bytes[6:0]),
        .req_wr_data      (req_wr_data[511:0]),
        .req_wr_poison    (req_wr_poison[0]),
        .req_wr_flip_a    (req_wr_flip_a[9:0]),
        .req_wr_flip_a_en (req_wr_flip_a_en[0]),
        .req_wr_flip_b    (req_wr_flip_b[9:0]),
        .req_wr_flip_b_en (req_wr_flip_b_en[0]),
        .rd_valid         (bank_rd_valid[0]),
        .rd_data          (bank_rd_data[511:0]),
        .rd_poison        (bank_rd_poison[0]),
        .rd_corrected     (bank_rd_corrected[0]),
        .rd_uncorrectable (bank_rd_uncorrectable[0]),
        .rd_entry         (bank_rd_entry[5:0]),
        .rd_syndrome      (bank_rd_syndrome[19:0])
    );

    trf_bank u_bank_1 (
        .clk              (clk),
        .rst_n            (rst_bank_n[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:8]),
        .scan_out         (scan_out[15:8]),
        .req_rd_valid     (req_rd_valid[1]),
        .req_rd_entry     (req_rd_entry[11:6]),
        .req_rd_bytes     (req_rd_bytes[13:7]),
        .req_wr_valid     (req_wr_valid[1]),
        .req_wr_entry     (req_wr_entry[11:6]),
        .req_wr_bytes     (req_wr_bytes[13:7]),
        .req_wr_data      (req_wr_data[1023:512]),
        .req_wr_poison    (req_wr_poison[1]),
        .req_wr_flip_a    (req_wr_flip_a[19:10]),
        .req_wr_flip_a_en (req_wr_flip_a_en[1]),
        .req_wr_flip_b    (req_wr_flip_b[19:10]),
        .req_wr_flip_b_en (req_wr_flip_b_en[1]),
        .rd_valid         (bank_rd_valid[1]),
        .rd_data          (bank_rd_data[1023:512]),
        .rd_poison        (bank_rd_poison[1]),
        .rd_corrected     (bank_rd_corrected[1]),
        .rd_uncorrectable (bank_rd_uncorrectable[1]),
        .rd_entry         (bank_rd_entry[11:6]),
        .rd_syndrome      (bank_rd_syndrome[39:20])
    );

    trf_bank u_bank_2 (
        .clk              (clk),
        .rst_n            (rst_bank_n[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:16]),
        .scan_out         (scan_out[23:16]),
        .req_rd_valid     (req_rd_valid[2]),
        .req_rd_entry     (req_rd_entry[17:12]),
        .req_rd_bytes     (req_rd_bytes[20:14]),
        .req_wr_valid     (req_wr_valid[2]),
        .req_wr_entry     (req_wr_entry[17:12]),
        .req_wr_bytes     (req_wr_bytes[20:14]),
        .req_wr_data      (req_wr_data[1535:1024]),
        .req_wr_poison    (req_wr_poison[2]),
        .req_wr_flip_a    (req_wr_flip_a[29:20]),
        .req_wr_flip_a_en (req_wr_flip_a_en[2]),
        .req_wr_flip_b    (req_wr_flip_b[29:20]),
        .req_wr_flip_b_en (req_wr_flip_b_en[2]),
        .rd_valid         (bank_rd_valid[2]),
        .rd_data          (bank_rd_data[1535:1024]),
        .rd_poison        (bank_rd_poison[2]),
        .rd_corrected     (bank_rd_corrected[2]),
        .rd_uncorrectable (bank_rd_uncorrectable[2]),
        .rd_entry         (bank_rd_entry[17:12]),
        .rd_syndrome      (bank_rd_syndrome[59:40])
    );

    trf_bank u_bank_3 (
        .clk              (clk),
        .rst_n            (rst_bank_n[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:24]),
        .scan_out         (scan_out[31:24]),
        .req_rd_valid     (req_rd_valid[3]),
        .req_rd_entry     (req_rd_entry[23:18]),
        .req_rd_bytes     (req_rd_bytes[27:21]),
        .req_wr_valid     (req_wr_valid[3]),
        .req_wr_entry     (req_wr_entry[23:18]),
        .req_wr_bytes     (req_wr_bytes[27:21]),
        .req_wr_data      (req_wr_data[2047:1536]),
        .req_wr_poison    (req_wr_poison[3]),
        .req_wr_flip_a    (req_wr_flip_a[39:30]),
        .req_wr_flip_a_en (req_wr_flip_a_en[3]),
        .req_wr_flip_b    (req_wr_flip_b[39:30]),
        .req_wr_flip_b_en (req_wr_flip_b_en[3]),
        .rd_valid         (bank_rd_valid[3]),
        .rd_data          (bank_rd_data[2047:1536]),
        .rd_poison        (bank_rd_poison[3]),
        .rd_corrected     (bank_rd_corrected[3]),
        .rd_uncorrectable (bank_rd_uncorrectable[3]),
        .rd_entry         (bank_rd_entry[23:18]),
        .rd_syndrome      (bank_rd_syndrome[79:60])
    );

    trf_bank u_bank_4 (
        .clk              (clk),
        .rst_n            (rst_bank_n[4]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:32]),
        .scan_out         (scan_out[39:32]),
        .req_rd_valid     (req_rd_valid[4]),
        .req_rd_entry     (req_rd_entry[29:24]),
        .req_rd_bytes     (req_rd_bytes[34:28]),
        .req_wr_valid     (req_wr_valid[4]),
        .req_wr_entry     (req_wr_entry[29:24]),
        .req_wr_bytes     (req_wr_bytes[34:28]),
        .req_wr_data      (req_wr_data[2559:2048]),
        .req_wr_poison    (req_wr_poison[4]),
        .req_wr_flip_a    (req_wr_flip_a[49:40]),
        .req_wr_flip_a_en (req_wr_flip_a_en[4]),
        .req_wr_flip_b    (req_wr_flip_b[49:40]),
        .req_wr_flip_b_en (req_wr_flip_b_en[4]),
        .rd_valid         (bank_rd_valid[4]),
        .rd_data          (bank_rd_data[2559:2048]),
        .rd_poison        (bank_rd_poison[4]),
        .rd_corrected     (bank_rd_corrected[4]),
        .rd_uncorrectable (bank_rd_uncorrectable[4]),
        .rd_entry         (bank_rd_entry[29:24]),
        .rd_syndrome      (bank_rd_syndrome[99:80])
    );

    trf_bank u_bank_5 (
        .clk              (clk),
        .rst_n            (rst_bank_n[5]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[47:40]),
        .scan_out         (scan_out[47:40]),
        .req_rd_valid     (req_rd_valid[5]),
        .req_rd_entry     (req_rd_entry[35:30]),
        .req_rd_bytes     (req_rd_bytes[41:35]),
        .req_wr_valid     (req_wr_valid[5]),
        .req_wr_entry     (req_wr_entry[35:30]),
        .req_wr_bytes     (req_wr_bytes[41:35]),
        .req_wr_data      (req_wr_data[3071:2560]),
        .req_wr_poison    (req_wr_poison[5]),
        .req_wr_flip_a    (req_wr_flip_a[59:50]),
        .req_wr_flip_a_en (req_wr_flip_a_en[5]),
        .req_wr_flip_b    (req_wr_flip_b[59:50]),
        .req_wr_flip_b_en (req_wr_flip_b_en[5]),
        .rd_valid         (bank_rd_valid[5]),
        .rd_data          (bank_rd_data[3071:2560]),
        .rd_poison        (bank_rd_poison[5]),
        .rd_corrected     (bank_rd_corrected[5]),
        .rd_uncorrectable (bank_rd_uncorrectable[5]),
        .rd_entry         (bank_rd_entry[35:30]),
        .rd_syndrome      (bank_rd_syndrome[119:100])
    );

    trf_bank u_bank_6 (
        .clk              (clk),
        .rst_n            (rst_bank_n[6]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[55:48]),
        .scan_out         (scan_out[55:48]),
        .req_rd_valid     (req_rd_valid[6]),
        .req_rd_entry     (req_rd_entry[41:36]),
        .req_rd_bytes     (req_rd_bytes[48:42]),
        .req_wr_valid     (req_wr_valid[6]),
        .req_wr_entry     (req_wr_entry[41:36]),
        .req_wr_bytes     (req_wr_bytes[48:42]),
        .req_wr_data      (req_wr_data[3583:3072]),
        .req_wr_poison    (req_wr_poison[6]),
        .req_wr_flip_a    (req_wr_flip_a[69:60]),
        .req_wr_flip_a_en (req_wr_flip_a_en[6]),
        .req_wr_flip_b    (req_wr_flip_b[69:60]),
        .req_wr_flip_b_en (req_wr_flip_b_en[6]),
        .rd_valid         (bank_rd_valid[6]),
        .rd_data          (bank_rd_data[3583:3072]),
        .rd_poison        (bank_rd_poison[6]),
        .rd_corrected     (bank_rd_corrected[6]),
        .rd_uncorrectable (bank_rd_uncorrectable[6]),
        .rd_entry         (bank_rd_entry[41:36]),
        .rd_syndrome      (bank_rd_syndrome[139:120])
    );

    trf_bank u_bank_7 (
        .clk              (clk),
        .rst_n            (rst_bank_n[7]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[63:56]),
        .scan_out         (scan_out[63:56]),
        .req_rd_valid     (req_rd_valid[7]),
        .req_rd_entry     (req_rd_entry[47:42]),
        .req_rd_bytes     (req_rd_bytes[55:49]),
        .req_wr_valid     (req_wr_valid[7]),
        .req_wr_entry     (req_wr_entry[47:42]),
        .req_wr_bytes     (req_wr_bytes[55:49]),
        .req_wr_data      (req_wr_data[4095:3584]),
        .req_wr_poison    (req_wr_poison[7]),
        .req_wr_flip_a    (req_wr_flip_a[79:70]),
        .req_wr_flip_a_en (req_wr_flip_a_en[7]),
        .req_wr_flip_b    (req_wr_flip_b[79:70]),
        .req_wr_flip_b_en (req_wr_flip_b_en[7]),
        .rd_valid         (bank_rd_valid[7]),
        .rd_data          (bank_rd_data[4095:3584]),
        .rd_poison        (bank_rd_poison[7]),
        .rd_corrected     (bank_rd_corrected[7]),
        .rd_uncorrectable (bank_rd_uncorrectable[7]),
        .rd_entry         (bank_rd_entry[47:42]),
        .rd_syndrome      (bank_rd_syndrome[159:140])
    );

    // ------------------------------------------------------------------------
    // Read streams
    // ------------------------------------------------------------------------

    trf_read_return u_st_return (
        .clk            (clk),
        .rst_n          (rst_unit_n),
        .scan_en        (scan_en),
        .port_open      (port_open),
        .issue          (st_issue),
        .issue_bank_row (st_issue_bank_row),
        .issue_bank     (st_issue_bank),
        .issue_last     (st_issue_last),
        .issue_tag      (st_issue_tag),
        .bank_rd_data   (bank_rd_data),
        .bank_rd_poison (bank_rd_poison),
        .out_valid      (st_valid),
        .out_ready      (st_ready),
        .out_data       (st_data),
        .out_poison     (st_poison),
        .credit_avail   (st_credit_avail),
        .take_last      (st_take_last),
        .take_tag       (st_take_tag),
        .beat_taken     (st_beat_taken)
    );

    trf_read_return u_opnd_return (
        .clk            (clk),
        .rst_n          (rst_unit_n),
        .scan_en        (scan_en),
        .port_open      (port_open),
        .issue          (opnd_issue),
        .issue_bank_row (opnd_issue_bank_row),
        .issue_bank     (opnd_issue_bank),
        .issue_last     (opnd_issue_last),
        .issue_tag      (opnd_issue_tag),
        .bank_rd_data   (bank_rd_data),
        .bank_rd_poison (bank_rd_poison),
        .out_valid      (opnd_valid),
        .out_ready      (opnd_ready),
        .out_data       (opnd_data),
        .out_poison     (opnd_poison),
        .credit_avail   (opnd_credit_avail),
        .take_last      (opnd_take_last),
        .take_tag       (opnd_take_tag),
        .beat_taken     (opnd_beat_taken)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    trf_regs u_regs (
        .clk                   (clk),
        .rst_n                 (rst_unit_n),
        .areset_clk_n          (areset_clk_n),
        .reg_req_toggle        (reg_req_toggle),
        .reg_req_write         (reg_req_write),
        .reg_req_addr          (reg_req_addr),
        .reg_req_wdata         (reg_req_wdata),
        .reg_ack_toggle        (reg_ack_toggle),
        .reg_ack_rdata         (reg_ack_rdata),
        .reg_ack_error         (reg_ack_error),
        .bank_rd_valid         (bank_rd_valid),
        .bank_rd_poison        (bank_rd_poison),
        .bank_rd_corrected     (bank_rd_corrected),
        .bank_rd_uncorrectable (bank_rd_uncorrectable),
        .bank_rd_entry         (bank_rd_entry),
        .bank_rd_syndrome      (bank_rd_syndrome),
        .ld_beat_taken         (ld_beat_taken),
        .st_beat_taken         (st_beat_taken),
        .opnd_beat_taken       (opnd_beat_taken),
        .res_beat_taken        (res_beat_taken),
        .op_error              (op_error),
        .bank_waits_inc        (bank_waits_inc),
        .stream_state          (stream_state),
        .table_rd_index        (table_rd_index),
        .table_rd_data         (table_rd_data),
        .inject_take           (inject_take),
        .inject_armed          (inject_armed),
        .inject_a              (inject_a),
        .inject_a_en           (inject_a_en),
        .inject_b              (inject_b),
        .inject_b_en           (inject_b_en),
        .err_any               (err_any)
    );

    trf_axi_slave u_axi (
        .aclk           (aclk),
        .arst_unit_n    (arst_unit_n),
        .rst_aclk_n     (rst_aclk_n),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .reg_req_toggle (reg_req_toggle),
        .reg_req_write  (reg_req_write),
        .reg_req_addr   (reg_req_addr),
        .reg_req_wdata  (reg_req_wdata),
        .reg_ack_toggle (reg_ack_toggle),
        .reg_ack_rdata  (reg_ack_rdata),
        .reg_ack_error  (reg_ack_error)
    );

endmodule
