// ============================================================================
// trf_tb_extra.sv          the testbench with cases beside the locked ones
// ============================================================================

`timescale 1ns/1ps

`include "trf_defines.vh"

module trf_tb;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real period_ns;

    reg  clk;
    reg  aclk;
    reg  rst_n;
    reg  aresetn;

    // ========================================================================
    // Shared stimulus
    // ========================================================================

    reg          scan_en;
    reg  [80:0]  scan_in;

    reg          tile_valid;
    reg  [2:0]   tile_opcode;
    reg          tile_thread;
    reg  [2:0]   tile_index;
    reg  [4:0]   tile_rows;
    reg  [6:0]   tile_bytes;
    reg  [8:0]   tile_base;
    reg  [8:0]   tile_stride;
    reg  [3:0]   tile_tag;

    reg          ld_valid;
    reg  [511:0] ld_data;
    reg          ld_poison;
    reg          st_ready;
    reg          opnd_ready;
    reg          res_valid;
    reg  [511:0] res_data;
    reg          res_poison;

    reg          s_axi_awvalid;
    reg  [11:0]  s_axi_awaddr;
    reg          s_axi_wvalid;
    reg  [31:0]  s_axi_wdata;
    reg  [3:0]   s_axi_wstrb;
    reg          s_axi_bready;
    reg          s_axi_arvalid;
    reg  [11:0]  s_axi_araddr;
    reg          s_axi_rready;

    reg          reg_req;
    reg          reg_write;
    reg  [11:0]  reg_addr;
    reg  [31:0]  reg_wdata;

    // ========================================================================
    // Design outputs
    // ========================================================================

    wire [80:0]  dut_scan_out;
    wire         dut_tile_ready;
    wire         dut_ld_ready;
    wire         dut_st_valid;
    wire [511:0] dut_st_data;
    wire         dut_st_poison;
    wire         dut_opnd_valid;
    wire [511:0] dut_opnd_data;
    wire         dut_opnd_poison;
    wire         dut_res_ready;
    wire         dut_sts_ld_done;
    wire [3:0]   dut_sts_ld_tag;
    wire         dut_sts_st_done;
    wire [3:0]   dut_sts_st_tag;
    wire         dut_sts_opnd_done;
    wire [3:0]   dut_sts_opnd_tag;
    wire         dut_sts_res_done;
    wire [3:0]   dut_sts_res_tag;
    wire         dut_sts_busy;
    wire         dut_sts_error;

    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;

    // ========================================================================
    // Model outputs
    // ========================================================================

    wire         model_tile_ready;
    wire         model_ld_ready;
    wire         model_st_valid;
    wire [511:0] model_st_data;
    wire         model_st_poison;
    wire         model_opnd_valid;
    wire [511:0] model_opnd_data;
    wire         model_opnd_poison;
    wire         model_res_ready;
    wire         model_sts_ld_done;
    wire [3:0]   model_sts_ld_tag;
    wire         model_sts_st_done;
    wire [3:0]   model_sts_st_tag;
    wire         model_sts_opnd_done;
    wire [3:0]   model_sts_opnd_tag;
    wire         model_sts_res_done;
    wire [3:0]   model_sts_res_tag;
    wire         model_sts_busy;
    wire         model_sts_error;
    wire [31:0]  model_reg_rdata;
    wire         model_reg_error;

    // ========================================================================
    // Design under test
    // ========================================================================

    trf dut (
        .clk            (clk),
        .aclk           (aclk),
        .rst_n          (rst_n),
        .aresetn        (aresetn),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (dut_scan_out),
        .ld_valid       (ld_valid),
        .ld_ready       (dut_ld_ready),
        .ld_data        (ld_data),
        .ld_poison      (ld_poison),
        .st_valid       (dut_st_valid),
        .st_ready       (st_ready),
        .st_data        (dut_st_data),
        .st_poison      (dut_st_poison),
        .opnd_valid     (dut_opnd_valid),
        .opnd_ready     (opnd_ready),
        .opnd_data      (dut_opnd_data),
        .opnd_poison    (dut_opnd_poison),
        .res_valid      (res_valid),
        .res_ready      (dut_res_ready),
        .res_data       (res_data),
        .res_poison     (res_poison),
        .tile_valid     (tile_valid),
        .tile_ready     (dut_tile_ready),
        .tile_opcode    (tile_opcode),
        .tile_thread    (tile_thread),
        .tile_index     (tile_index),
        .tile_rows      (tile_rows),
        .tile_bytes     (tile_bytes),
        .tile_base      (tile_base),
        .tile_stride    (tile_stride),
        .tile_tag       (tile_tag),
        .sts_ld_done    (dut_sts_ld_done),
        .sts_ld_tag     (dut_sts_ld_tag),
        .sts_st_done    (dut_sts_st_done),
        .sts_st_tag     (dut_sts_st_tag),
        .sts_opnd_done  (dut_sts_opnd_done),
        .sts_opnd_tag   (dut_sts_opnd_tag),
        .sts_res_done   (dut_sts_res_done),
        .sts_res_tag    (dut_sts_res_tag),
        .sts_busy       (dut_sts_busy),
        .sts_error      (dut_sts_error),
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
        .s_axi_rresp    (s_axi_rresp)
    );

    // ========================================================================
    // Reference model
    // ========================================================================

    trf_model model (
        .clk            (clk),
        .rst_n          (rst_n),
        .ld_valid       (ld_valid),
        .ld_ready       (model_ld_ready),
        .ld_data        (ld_data),
        .ld_poison      (ld_poison),
        .st_valid       (model_st_valid),
        .st_ready       (st_ready),
        .st_data        (model_st_data),
        .st_poison      (model_st_poison),
        .opnd_valid     (model_opnd_valid),
        .opnd_ready     (opnd_ready),
        .opnd_data      (model_opnd_data),
        .opnd_poison    (model_opnd_poison),
        .res_valid      (res_valid),
        .res_ready      (model_res_ready),
        .res_data       (res_data),
        .res_poison     (res_poison),
        .tile_valid     (tile_valid),
        .tile_ready     (model_tile_ready),
        .tile_opcode    (tile_opcode),
        .tile_thread    (tile_thread),
        .tile_index     (tile_index),
        .tile_rows      (tile_rows),
        .tile_bytes     (tile_bytes),
        .tile_base      (tile_base),
        .tile_stride    (tile_stride),
        .tile_tag       (tile_tag),
        .sts_ld_done    (model_sts_ld_done),
        .sts_ld_tag     (model_sts_ld_tag),
        .sts_st_done    (model_sts_st_done),
        .sts_st_tag     (model_sts_st_tag),
        .sts_opnd_done  (model_sts_opnd_done),
        .sts_opnd_tag   (model_sts_opnd_tag),
        .sts_res_done   (model_sts_res_done),
        .sts_res_tag    (model_sts_res_tag),
        .sts_busy       (model_sts_busy),
        .sts_error      (model_sts_error),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (model_reg_rdata),
        .reg_error      (model_reg_error)
    );

    // ========================================================================
    // Bench state and tasks
    // ========================================================================

    `include "trf_tb_state.svh"

    // The bench tasks are static methods of one class, so that each is
    // compiled once rather than copied into every caller.
    class bench;
        `include "trf_tb_util.svh"
        `include "trf_tb_score.svh"
        `include "trf_tb_drive.svh"
        `include "trf_tb_axi.svh"
        `include "trf_tb_cycle.svh"
        `include "trf_tb_steps.svh"
        `include "trf_tb_tests.svh"
        `include "trf_tb_reset_tests.svh"
        `include "trf_tb_workload.svh"
        `include "trf_tb_extra_tests.svh"
        `include "trf_tb_extra_order.svh"
    endclass

    // Ports are written here rather than inside the class, because some
    // simulators do not wake combinational logic on a write from a class
    // method.
    task automatic apply_inputs();
        rst_n         = next_rst_n;
        aresetn       = next_aresetn;
        scan_en       = next_scan_en;
        scan_in       = next_scan_in;
        tile_valid    = next_tile_valid;
        tile_opcode   = next_tile_opcode;
        tile_thread   = next_tile_thread;
        tile_index    = next_tile_index;
        tile_rows     = next_tile_rows;
        tile_bytes    = next_tile_bytes;
        tile_base     = next_tile_base;
        tile_stride   = next_tile_stride;
        tile_tag      = next_tile_tag;
        ld_valid      = next_ld_valid;
        ld_data       = next_ld_data;
        ld_poison     = next_ld_poison;
        st_ready      = next_st_ready;
        opnd_ready    = next_opnd_ready;
        res_valid     = next_res_valid;
        res_data      = next_res_data;
        res_poison    = next_res_poison;
        s_axi_awvalid = next_s_axi_awvalid;
        s_axi_awaddr  = next_s_axi_awaddr;
        s_axi_wvalid  = next_s_axi_wvalid;
        s_axi_wdata   = next_s_axi_wdata;
        s_axi_wstrb   = next_s_axi_wstrb;
        s_axi_bready  = next_s_axi_bready;
        s_axi_arvalid = next_s_axi_arvalid;
        s_axi_araddr  = next_s_axi_araddr;
        s_axi_rready  = next_s_axi_rready;
        reg_req       = next_reg_req;
        reg_write     = next_reg_write;
        reg_addr      = next_reg_addr;
        reg_wdata     = next_reg_wdata;
    endtask

    always @(posedge clk) edge_count <= edge_count + 1;

    always @(posedge clk) bench::workload_window();

    // A falling edge at time 0, from a clock that starts high, is skipped.
    always @(negedge clk) begin
        if (edge_count > 0) begin
            bench::cycle_begin();
            apply_inputs();
            #(period_ns / 4.0);
            bench::cycle_end();
        end
    end

    // The order cases sample the ports after the handshakes are counted and
    // before the next rising edge.
    always @(negedge clk) begin
        if (edge_count > 0) begin
            #(period_ns * 3.0 / 8.0);
            bench::order_sample();
        end
    end

    // ========================================================================
    // Clock generation
    // ========================================================================

    // aclk toggles on every rising edge of clk, so its rising edges line up
    // with every second rising edge of clk.
    initial begin
        period_ns = 1.0;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns <= 0.0) begin
                period_ns = 1.0;
            end
        end
        clk  = 1'b0;
        aclk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk  = 1'b1;
            aclk = ~aclk;
            #(period_ns / 2.0);
            clk  = 1'b0;
        end
    end

    // ========================================================================
    // Run selection
    // ========================================================================

    string test_name;

    initial begin
        bench::bench_start();
        apply_inputs();

        test_name = "random";
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "random";
        end
        run_seed = 1;
        if ($value$plusargs("seed=%d", run_seed)) begin
            if (run_seed == 0) begin
                run_seed = 1;
            end
        end
        stimulus_state = 32'h9E37_79B9 ^ run_seed;
        drive_state    = 32'h85EB_CA6B ^ (run_seed * 32'd2654435761);
        if (stimulus_state == 0) stimulus_state = 32'h1;
        if (drive_state == 0) drive_state = 32'h1;
        $display("bench: test=%s seed=%0d period_ns=%0.3f WQ_DEPTH=%0d", test_name, run_seed, period_ns, `TRF_WQ_DEPTH);

        case (test_name)
            "workload":      bench::run_workload();
            "streams":       bench::run_streams();
            "tiles":         bench::run_tiles();
            "ecc":           bench::run_ecc();
            "resets":        bench::run_resets();
            "handshake":     bench::run_handshake();
            "review":        bench::run_review();
            "order":         bench::run_order();
            "registers":     bench::run_registers();
            "random":        bench::run_random();
            "readers":       bench::run_readers();
            "status_order":  bench::run_status_order();
            "counter_order": bench::run_counter_order();
            default:         bench::fail($sformatf("unknown test %s", test_name));
        endcase

        bench::bench_finish();
    end

endmodule
