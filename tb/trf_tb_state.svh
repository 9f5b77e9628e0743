// ============================================================================
// trf_tb_state.svh         bench constants, records and shared state
// ============================================================================

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int OP_CONFIG          = 0;
    localparam int OP_LOAD            = 1;
    localparam int OP_STORE           = 2;
    localparam int OP_OPERAND         = 3;
    localparam int OP_RESULT          = 4;

    localparam int STREAM_LD          = 0;
    localparam int STREAM_ST          = 1;
    localparam int STREAM_OPND        = 2;
    localparam int STREAM_RES         = 3;

    localparam int REG_ID             = 'h000;
    localparam int REG_CONFIG         = 'h004;
    localparam int REG_ERR_STATUS     = 'h010;
    localparam int REG_ERR_LOG        = 'h014;
    localparam int REG_CORRECTED      = 'h018;
    localparam int REG_UNCORRECTABLE  = 'h01C;
    localparam int REG_INJECT         = 'h020;
    localparam int REG_TILE_0         = 'h040;
    localparam int REG_STREAM_STATE   = 'h080;
    localparam int REG_CYCLES         = 'h0C0;
    localparam int REG_LD_ROWS        = 'h0C4;
    localparam int REG_ST_ROWS        = 'h0C8;
    localparam int REG_OPND_ROWS      = 'h0CC;
    localparam int REG_RES_ROWS       = 'h0D0;
    localparam int REG_BANK_WAITS     = 'h0D4;
    localparam int REG_PERF_CLEAR     = 'h0DC;

    localparam logic [31:0] ID_VALUE  = 32'h5452_4601;
    localparam int RESP_OKAY          = 0;
    localparam int RESP_SLVERR        = 2;

    localparam int INIT_CYCLES        = 72;
    localparam int RESPONSE_LIMIT     = 12;
    localparam int OPERAND_LATENCY    = 9;
    localparam int RETURN_CYCLES      = 6;

    localparam int WORKLOAD_STEPS     = 48;
    localparam int WORKLOAD_COLUMN    = 8;
    localparam int WORKLOAD_EDGE      = 1024;

    // ========================================================================
    // Records
    // ========================================================================

    typedef struct {
        int           opcode;
        int           thread;
        int           index;
        int           rows;
        int           bytes;
        int           base;
        int           stride;
        int           tag;
        bit           from_engine;
        bit           feeds_engine;
        int           poison_mask;
        longint       not_before;
    } op_request_t;

    typedef struct {
        int           stream;
        int           tile;
        int           count;
        int           tag;
        int           rows;
        int           bytes;
        int           base;
        int           stride;
        bit           feeds_engine;
        longint       accept_cycle;
        longint       done_cycle;
        int           rows_moved;
        bit           latency_watch;
        longint       first_row_cycle;
        longint       last_row_cycle;
    } stream_op_t;

    typedef struct {
        logic [511:0] data;
        bit           poison;
    } beat_t;

    typedef struct {
        logic [511:0] data;
        bit           poison;
        longint       ready_cycle;
    } source_beat_t;

    typedef struct {
        int           op;
        int           row;
    } row_ref_t;

    typedef struct {
        logic [511:0] data;
        bit           poison;
        int           op;
        int           row;
    } taken_row_t;

    // One write of one pool row, with the flips injected into its stored word.
    typedef struct {
        logic [511:0] data;
        bit           poison;
        int           writer;
        int           flip_a;
        int           flip_b;
        bit           drained;
    } version_t;

    typedef struct {
        bit           write;
        logic [11:0]  address;
        logic [31:0]  data;
        int           skew;
        bit           apply_model;
        bit           compare;
        bit           exact;
        bit           started;
        bit           address_done;
        bit           data_done;
        longint       first_handshake;
        longint       last_handshake;
        longint       last_handshake_aclk;
        longint       counted_mark [4];
        bit           quiet;
        bit           touched_by_reset;
        bit           cut;
        bit           partial;
        bit           dropped;
        bit           answered;
        int           response;
        logic [31:0]  read_data;
        bit           finished;
        int           wait_cycles;
    } axi_access_t;

    // ========================================================================
    // Run control
    // ========================================================================

    int unsigned  run_seed;
    int unsigned  stimulus_state;
    int unsigned  drive_state;
    bit           failed;
    longint       cycle;
    longint       cycle_limit;
    longint       edge_count = 0;
    longint       watchdog_cycles;
    bit           judging;
    bit           axi_judging;
    bit           rst_n_at_edge;
    bit           rst_n_at_previous_edge;
    int           clk_reset_left;
    int           axi_reset_left;
    longint       reset_release;
    longint       ports_open;
    bit           op_accepted_before;
    bit           cycle_aclk_edge;
    longint       trace_from;
    longint       trace_to;

    // ========================================================================
    // Next inputs
    // ========================================================================

    // The bench methods set these, and the loop copies them onto the ports.
    bit           next_rst_n;
    bit           next_aresetn;
    bit           next_scan_en;
    logic [80:0]  next_scan_in;
    bit           next_tile_valid;
    logic [2:0]   next_tile_opcode;
    logic         next_tile_thread;
    logic [2:0]   next_tile_index;
    logic [4:0]   next_tile_rows;
    logic [6:0]   next_tile_bytes;
    logic [8:0]   next_tile_base;
    logic [8:0]   next_tile_stride;
    logic [3:0]   next_tile_tag;
    bit           next_ld_valid;
    logic [511:0] next_ld_data;
    logic         next_ld_poison;
    bit           next_st_ready;
    bit           next_opnd_ready;
    bit           next_res_valid;
    logic [511:0] next_res_data;
    logic         next_res_poison;
    bit           next_s_axi_awvalid;
    logic [11:0]  next_s_axi_awaddr;
    bit           next_s_axi_wvalid;
    logic [31:0]  next_s_axi_wdata;
    logic [3:0]   next_s_axi_wstrb;
    bit           next_s_axi_bready;
    bit           next_s_axi_arvalid;
    logic [11:0]  next_s_axi_araddr;
    bit           next_s_axi_rready;
    bit           next_reg_req;
    bit           next_reg_write;
    logic [11:0]  next_reg_addr;
    logic [31:0]  next_reg_wdata;

    // ========================================================================
    // Scoreboard
    // ========================================================================

    int           table_rows   [16];
    int           table_bytes  [16];
    int           table_base   [16];
    int           table_stride [16];

    stream_op_t   ops [$];
    int           pending_ops [4][$];
    row_ref_t     write_rows [2][$];
    beat_t        beats_in [2][$];
    row_ref_t     read_rows [2][$];
    version_t     versions [$];
    int           row_versions [512][$];

    longint       accepted_ops;
    longint       done_pulses;
    longint       rows_moved [4];
    longint       counted_rows [4];
    longint       last_activity;
    longint       last_config;
    bit           expect_done [2];
    longint       expect_done_cycle [2];
    int           corrected_expected;
    int           uncorrectable_expected;

    // ========================================================================
    // Drivers
    // ========================================================================

    op_request_t  op_queue [$];
    op_request_t  op_current;
    bit           op_offering;
    int           op_percent;
    source_beat_t ld_source [$];
    source_beat_t res_source [$];
    bit           ld_offering;
    bit           res_offering;
    int           ld_percent;
    int           res_percent;
    int           st_percent;
    int           opnd_percent;
    bit           idle_noise;
    int           engine_capacity;
    int           engine_latency;
    int           engine_held;
    int           gap_limit;
    bit           capture;
    taken_row_t   taken [2][$];
    longint       last_operand_take;
    int           last_operand_op;

    // ========================================================================
    // Register port
    // ========================================================================

    axi_access_t  axi_accesses [$];
    int           axi_pending [$];
    int           model_pending [$];
    int           axi_write_active;
    int           axi_read_active;
    int           axi_wait;
    bit           axi_overlap;
    int           axi_ready_percent;
    int           axi_gap_percent;
    longint       aclk_cycle;
    bit           aresetn_at_edge;
    bit           aresetn_at_previous_edge;
    bit           rst_n_at_aclk_edge;
    bit           slave_saw_clk_reset;
    bit           bvalid_before;
    int           bresp_before;
    bit           rvalid_before;
    int           rresp_before;
    logic [31:0]  rdata_before;
    bit           error_mask;
    longint       error_mask_end;
    int           model_access;

    // ========================================================================
    // Directed runs
    // ========================================================================

    int           ecc_case_count;
    bit           workload_active;
    longint       workload_total;
    longint       window_start;
    longint       window_end;
    longint       window_start_moves;
    longint       window_end_moves;
    longint       window_start_rows [4];
    longint       window_end_rows [4];
