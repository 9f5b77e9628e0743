// ============================================================================
// trf_regs.v               register block, clk side
// ============================================================================

`include "trf_defines.vh"

module trf_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         areset_clk_n,

    input  wire         reg_req_toggle,
    input  wire         reg_req_write,
    input  wire [9:0]   reg_req_addr,
    input  wire [31:0]  reg_req_wdata,
    output reg          reg_ack_toggle,
    output reg  [31:0]  reg_ack_rdata,
    output reg          reg_ack_error,

    input  wire [7:0]   bank_rd_valid,
    input  wire [7:0]   bank_rd_poison,
    input  wire [7:0]   bank_rd_corrected,
    input  wire [7:0]   bank_rd_uncorrectable,
    input  wire [47:0]  bank_rd_entry,
    input  wire [159:0] bank_rd_syndrome,

    input  wire         ld_beat_taken,
    input  wire         st_beat_taken,
    input  wire         opnd_beat_taken,
    input  wire         res_beat_taken,
    input  wire         op_error,
    input  wire [2:0]   bank_waits_inc,
    input  wire [12:0]  stream_state,

    output wire [3:0]   table_rd_index,
    input  wire [29:0]  table_rd_data,

    input  wire         inject_take,
    output wire         inject_armed,
    output wire [9:0]   inject_a,
    output wire         inject_a_en,
    output wire [9:0]   inject_b,
    output wire         inject_b_en,

    output wire         err_any
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [11:0] OFFSET_ID                  = 12'h000;
    localparam [11:0] OFFSET_CONFIG              = 12'h004;
    localparam [11:0] OFFSET_ERR_STATUS          = 12'h010;
    localparam [11:0] OFFSET_ERR_LOG             = 12'h014;
    localparam [11:0] OFFSET_CORRECTED_COUNT     = 12'h018;
    localparam [11:0] OFFSET_UNCORRECTABLE_COUNT = 12'h01C;
    localparam [11:0] OFFSET_INJECT              = 12'h020;
    localparam [11:0] OFFSET_STREAM_STATE        = 12'h080;
    localparam [11:0] OFFSET_CYCLES              = 12'h0C0;
    localparam [11:0] OFFSET_LD_ROWS             = 12'h0C4;
    localparam [11:0] OFFSET_ST_ROWS             = 12'h0C8;
    localparam [11:0] OFFSET_OPND_ROWS           = 12'h0CC;
    localparam [11:0] OFFSET_RES_ROWS            = 12'h0D0;
    localparam [11:0] OFFSET_BANK_WAITS          = 12'h0D4;
    localparam [11:0] OFFSET_PERF_CLEAR          = 12'h0DC;

    localparam [23:0] ID_DEVICE   = 24'h545246;
    localparam [7:0]  ID_REVISION = 8'h01;
    localparam [1:0]  WQ_DEPTH = `TRF_WQ_DEPTH;

    // ------------------------------------------------------------------------
    // Revision ties
    // ------------------------------------------------------------------------

    wire [7:0] revision;

    trf_revision #(
        .VALUE (ID_REVISION)
    ) u_revision (
        .revision (revision)
    );

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    wire [11:0] offset = {reg_req_addr, 2'b00};

    wire access = (reg_req_toggle != reg_ack_toggle) && areset_clk_n;
    wire write  = access && reg_req_write;

    wire write_err_status    = write && offset == OFFSET_ERR_STATUS;
    wire write_corrected     = write && offset == OFFSET_CORRECTED_COUNT;
    wire write_uncorrectable = write && offset == OFFSET_UNCORRECTABLE_COUNT;
    wire write_inject        = write && offset == OFFSET_INJECT;
    wire write_perf_clear    = write && offset == OFFSET_PERF_CLEAR;

    wire [2:0] status_clear = write_err_status ? reg_req_wdata[2:0] : 3'b000;

    assign table_rd_index = reg_req_addr[3:0];

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------

    // Bank reports and the store and operand events arrive late in the cycle
    // from across the top, so they are registered once before they are
    // counted. The load and result events come registered from the write
    // ports and are counted as they arrive.

    function [3:0] count_ones;
        input [7:0] bits;
        integer i;
        begin
            count_ones = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                count_ones = count_ones + {3'd0, bits[i]};
            end
        end
    endfunction

    wire [7:0] poisoned  = bank_rd_valid & bank_rd_poison;
    wire [7:0] corrected = bank_rd_valid & bank_rd_corrected;
    wire [7:0] lowest    = poisoned & (~poisoned + 8'd1);

    reg  [2:0]  lowest_bank;
    reg  [5:0]  lowest_entry;
    reg  [19:0] lowest_syndrome;
    reg         lowest_half;
    integer     b;

    always @(*) begin
        lowest_bank     = 3'd0;
        lowest_entry    = 6'd0;
        lowest_syndrome = 20'd0;
        lowest_half     = 1'b0;
        for (b = 0; b < 8; b = b + 1) begin
            lowest_bank     = lowest_bank     | ({3{lowest[b]}}  & b[2:0]);
            lowest_entry    = lowest_entry    | ({6{lowest[b]}}  & bank_rd_entry[6*b +: 6]);
            lowest_syndrome = lowest_syndrome | ({20{lowest[b]}} & bank_rd_syndrome[20*b +: 20]);
            lowest_half     = lowest_half     | (lowest[b] & bank_rd_uncorrectable[b]);
        end
    end

    reg  [3:0]  poisoned_rows;
    reg  [3:0]  corrected_rows;
    reg         st_taken;
    reg         opnd_taken;
    reg         op_error_seen;
    reg  [2:0]  bank_waits;

    always @(posedge clk) begin
        if (!rst_n) begin
            poisoned_rows  <= 4'd0;
            corrected_rows <= 4'd0;
            st_taken       <= 1'b0;
            opnd_taken     <= 1'b0;
            op_error_seen  <= 1'b0;
            bank_waits     <= 3'd0;
        end else begin
            poisoned_rows  <= count_ones(poisoned);
            corrected_rows <= count_ones(corrected);
            st_taken       <= st_beat_taken;
            opnd_taken     <= opnd_beat_taken;
            op_error_seen  <= op_error;
            bank_waits     <= bank_waits_inc;
        end
    end

    reg  [2:0]  captured_bank;
    reg  [5:0]  captured_entry;
    reg  [19:0] captured_syndrome;
    reg         captured_half;

    always @(posedge clk) begin
        captured_bank     <= lowest_bank;
        captured_entry    <= lowest_entry;
        captured_syndrome <= lowest_syndrome;
        captured_half     <= lowest_half;
    end

    wire poison_seen     = poisoned_rows != 4'd0;
    wire poison_multiple = poisoned_rows[3:1] != 3'd0;

    // ------------------------------------------------------------------------
    // Error status and log
    // ------------------------------------------------------------------------

    // The events captured in a cycle occurred in the cycle before, so a
    // clear is held for one cycle and then applied ahead of the events
    // captured with it. An event in the cycle of the clear sets its bit
    // after the clear, and an earlier one shows before the clear lowers it.
    reg  [2:0]  clear_held;
    reg         status_uncorrectable;
    reg         status_overflow;
    reg         status_op_error;

    wire uncorrectable_kept = status_uncorrectable && !clear_held[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_held           <= 3'b000;
            status_uncorrectable <= 1'b0;
            status_overflow      <= 1'b0;
            status_op_error      <= 1'b0;
        end else begin
            clear_held           <= status_clear;
            status_uncorrectable <= uncorrectable_kept || poison_seen;
            status_overflow      <= (status_overflow && !clear_held[1]) || (uncorrectable_kept && poison_seen)
                                    || poison_multiple;
            status_op_error      <= (status_op_error && !clear_held[2]) || op_error_seen;
        end
    end

    assign err_any = status_uncorrectable || status_overflow || status_op_error;

    reg  [2:0]  log_bank;
    reg  [5:0]  log_entry;
    reg  [19:0] log_syndrome;
    reg         log_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            log_bank     <= 3'd0;
            log_entry    <= 6'd0;
            log_syndrome <= 20'd0;
            log_half     <= 1'b0;
        end else if (poison_seen && !uncorrectable_kept) begin
            log_bank     <= captured_bank;
            log_entry    <= captured_entry;
            log_syndrome <= captured_syndrome;
            log_half     <= captured_half;
        end
    end

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    reg  [31:0] corrected_count;
    reg  [31:0] uncorrectable_count;

    always @(posedge clk) begin
        if (!rst_n || write_corrected) begin
            corrected_count <= 32'd0;
        end else begin
            corrected_count <= corrected_count + {28'd0, corrected_rows};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || write_uncorrectable) begin
            uncorrectable_count <= 32'd0;
        end else begin
            uncorrectable_count <= uncorrectable_count + {28'd0, poisoned_rows};
        end
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    reg         inject_arm;
    reg  [9:0]  inject_bit_a;
    reg         inject_enable_a;
    reg  [9:0]  inject_bit_b;
    reg         inject_enable_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_bit_a    <= 10'd0;
            inject_enable_a <= 1'b0;
            inject_bit_b    <= 10'd0;
            inject_enable_b <= 1'b0;
        end else if (write_inject) begin
            inject_bit_a    <= reg_req_wdata[9:0];
            inject_enable_a <= reg_req_wdata[10];
            inject_bit_b    <= reg_req_wdata[25:16];
            inject_enable_b <= reg_req_wdata[26];
        end
    end

    // A write in the cycle of a take wins: the take used the old arm, and the
    // write starts a new one.
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_arm <= 1'b0;
        end else if (write_inject) begin
            inject_arm <= reg_req_wdata[31];
        end else if (inject_take) begin
            inject_arm <= 1'b0;
        end
    end

    assign inject_armed = inject_arm;
    assign inject_a     = inject_bit_a;
    assign inject_a_en  = inject_enable_a;
    assign inject_b     = inject_bit_b;
    assign inject_b_en  = inject_enable_b;

    // ------------------------------------------------------------------------
    // Performance counters
    // ------------------------------------------------------------------------

    reg  [31:0] cycles;
    reg  [31:0] ld_rows;
    reg  [31:0] st_rows;
    reg  [31:0] opnd_rows;
    reg  [31:0] res_rows;
    reg  [31:0] bank_wait_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycles <= 32'd0;
        end else if (write_perf_clear) begin
            cycles <= 32'd1;
        end else begin
            cycles <= cycles + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || write_perf_clear) begin
            ld_rows         <= 32'd0;
            st_rows         <= 32'd0;
            opnd_rows       <= 32'd0;
            res_rows        <= 32'd0;
            bank_wait_count <= 32'd0;
        end else begin
            ld_rows         <= ld_rows         + {31'd0, ld_beat_taken};
            st_rows         <= st_rows         + {31'd0, st_taken};
            opnd_rows       <= opnd_rows       + {31'd0, opnd_taken};
            res_rows        <= res_rows        + {31'd0, res_beat_taken};
            bank_wait_count <= bank_wait_count + {29'd0, bank_waits};
        end
    end

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    reg  [31:0] read_data;
    reg         mapped;

    always @(*) begin
        read_data = 32'd0;
        mapped    = 1'b1;
        case (offset)
            OFFSET_ID:                  read_data = {ID_DEVICE, revision};
            OFFSET_CONFIG:              read_data = {30'd0, WQ_DEPTH};
            OFFSET_ERR_STATUS:          read_data = {29'd0, status_op_error, status_overflow, status_uncorrectable};
            OFFSET_ERR_LOG:             read_data = {1'b0, log_half, 1'b0, log_syndrome, log_entry, log_bank};
            OFFSET_CORRECTED_COUNT:     read_data = corrected_count;
            OFFSET_UNCORRECTABLE_COUNT: read_data = uncorrectable_count;
            OFFSET_INJECT:              read_data = {inject_arm, 4'd0, inject_enable_b, inject_bit_b,
                                                     5'd0, inject_enable_a, inject_bit_a};
            OFFSET_STREAM_STATE:        read_data = {19'd0, stream_state};
            OFFSET_CYCLES:              read_data = cycles;
            OFFSET_LD_ROWS:             read_data = ld_rows;
            OFFSET_ST_ROWS:             read_data = st_rows;
            OFFSET_OPND_ROWS:           read_data = opnd_rows;
            OFFSET_RES_ROWS:            read_data = res_rows;
            OFFSET_BANK_WAITS:          read_data = bank_wait_count;
            OFFSET_PERF_CLEAR:          read_data = 32'd0;
            default: begin
                if (offset[11:6] == 6'b000001) begin
                    read_data = {2'b00, table_rd_data};
                end else begin
                    mapped = 1'b0;
                end
            end
        endcase
    end

    // The response resets to SLVERR, so that an acknowledge cleared by a
    // reset can never be taken for a good answer.
    always @(posedge clk) begin
        if (!rst_n || !areset_clk_n) begin
            reg_ack_toggle <= 1'b0;
            reg_ack_rdata  <= 32'd0;
            reg_ack_error  <= 1'b1;
        end else if (access) begin
            reg_ack_toggle <= reg_req_toggle;
            reg_ack_rdata  <= read_data;
            reg_ack_error  <= !mapped;
        end
    end

endmodule
