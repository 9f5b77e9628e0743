// ============================================================================
// trf_bank.v               bank partition with queue, SRAMs and ECC
// ============================================================================

`include "trf_defines.vh"

module trf_bank #(
    parameter WQ_DEPTH = `TRF_WQ_DEPTH
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         req_rd_valid,
    input  wire [5:0]   req_rd_entry,
    input  wire [6:0]   req_rd_bytes,
    input  wire         req_wr_valid,
    input  wire [5:0]   req_wr_entry,
    input  wire [6:0]   req_wr_bytes,
    input  wire [511:0] req_wr_data,
    input  wire         req_wr_poison,
    input  wire [9:0]   req_wr_flip_a,
    input  wire         req_wr_flip_a_en,
    input  wire [9:0]   req_wr_flip_b,
    input  wire         req_wr_flip_b_en,

    output reg          rd_valid,
    output reg  [511:0] rd_data,
    output reg          rd_poison,
    output reg          rd_corrected,
    output reg          rd_uncorrectable,
    output reg  [5:0]   rd_entry,
    output reg  [19:0]  rd_syndrome
);

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    genvar byte_index;
    genvar bit_index;

    // ------------------------------------------------------------------------
    // Reset register and initialization
    // ------------------------------------------------------------------------

    reg       bank_rst_n;
    reg       init_busy;
    reg [5:0] init_entry;

    always @(posedge clk)
        bank_rst_n <= rst_n;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            init_busy  <= 1'b1;
            init_entry <= 6'd0;
        end else if (init_busy) begin
            init_entry <= init_entry + 6'd1;
            if (init_entry == 6'd63)
                init_busy <= 1'b0;
        end
    end

    wire init_write = init_busy & bank_rst_n;

    // ------------------------------------------------------------------------
    // Request input register (edge g+2)
    // ------------------------------------------------------------------------

    reg         in_rd_valid;
    reg [5:0]   in_rd_entry;
    reg [6:0]   in_rd_bytes;
    reg         in_wr_valid;
    reg [5:0]   in_wr_entry;
    reg [6:0]   in_wr_bytes;
    reg [511:0] in_wr_data;
    reg         in_wr_poison;
    reg [21:0]  in_wr_flips;
    wire        input_clk;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            in_rd_valid <= 1'b0;
            in_wr_valid <= 1'b0;
        end else begin
            in_rd_valid <= req_rd_valid;
            in_wr_valid <= req_wr_valid;
        end
    end

    always @(posedge clk) begin
        in_rd_entry <= req_rd_entry;
        in_rd_bytes <= req_rd_bytes;
    end

    trf_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (req_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        in_wr_entry  <= req_wr_entry;
        in_wr_bytes  <= req_wr_bytes;
        in_wr_data   <= req_wr_data;
        in_wr_poison <= req_wr_poison;
        in_wr_flips  <= {req_wr_flip_b_en, req_wr_flip_b, req_wr_flip_a_en, req_wr_flip_a};
    end

    // ------------------------------------------------------------------------
    // Write masking and queue (cycle g+2)
    // ------------------------------------------------------------------------

    wire [511:0] write_keep;

    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_write_keep
            assign write_keep[8*byte_index +: 8] = {8{in_wr_bytes > byte_index}};
        end
    endgenerate

    wire         drain;
    wire         head_valid;
    wire [5:0]   head_entry;
    wire [511:0] head_data;
    wire         head_poison;
    wire [21:0]  head_flips;
    wire         search_hit;
    wire [511:0] search_data;
    wire         search_poison;

    // The search sees the queue before this cycle's write is added, so a
    // read and a write of one entry in the same cycle return the old row.
    trf_bank_queue #(
        .DEPTH (WQ_DEPTH)
    ) u_queue (
        .clk           (clk),
        .rst_n         (bank_rst_n),
        .test_enable   (scan_en),
        .push          (in_wr_valid),
        .push_entry    (in_wr_entry),
        .push_data     (in_wr_data & write_keep),
        .push_poison   (in_wr_poison),
        .push_flips    (in_wr_flips),
        .pop           (drain),
        .head_valid    (head_valid),
        .head_entry    (head_entry),
        .head_data     (head_data),
        .head_poison   (head_poison),
        .head_flips    (head_flips),
        .search_entry  (in_rd_entry),
        .search_hit    (search_hit),
        .search_data   (search_data),
        .search_poison (search_poison)
    );

    assign drain = head_valid & ~in_rd_valid;

    // ------------------------------------------------------------------------
    // Drain encoding and injected flips (cycle g+2)
    // ------------------------------------------------------------------------

    wire [9:0]   head_check_low;
    wire [9:0]   head_check_high;
    wire [532:0] flip_mask;

    trf_bank_ecc_encode #(
        .DATA_BITS (257)
    ) u_encode_low (
        .data  ({head_poison, head_data[255:0]}),
        .check (head_check_low)
    );

    trf_bank_ecc_encode #(
        .DATA_BITS (256)
    ) u_encode_high (
        .data  (head_data[511:256]),
        .check (head_check_high)
    );

    // Naming one bit in both A and B flips it once
    generate
        for (bit_index = 0; bit_index < 533; bit_index = bit_index + 1) begin : g_flip
            assign flip_mask[bit_index] = (head_flips[10] & (head_flips[9:0] == bit_index))
                                        | (head_flips[21] & (head_flips[20:11] == bit_index));
        end
    endgenerate

    wire [532:0] sram_word = {head_poison, head_check_high, head_check_low, head_data} ^ flip_mask;

    // ------------------------------------------------------------------------
    // SRAMs (cycle g+2 to g+3)
    // ------------------------------------------------------------------------

    wire         sram_enable  = init_write | in_rd_valid | head_valid;
    wire         sram_write   = init_write | drain;
    wire [5:0]   sram_address = init_write  ? init_entry :
                                in_rd_valid ? in_rd_entry :
                                              head_entry;
    wire [255:0] sram_low_data;
    wire [255:0] sram_high_data;
    wire [20:0]  sram_check_data;
    wire         sram_clk;

    // A macro's clock pin draws its power on every edge, enabled or not, so
    // the SRAMs are clocked only in cycles with an access.
    trf_clock_gate u_gate_sram (
        .clk         (clk),
        .enable      (sram_enable),
        .test_enable (scan_en),
        .gated_clk   (sram_clk)
    );

    trf_sram_64x256 u_sram_low (
        .clk        (sram_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_word[255:0]),
        .read_data  (sram_low_data)
    );

    trf_sram_64x256 u_sram_high (
        .clk        (sram_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_word[511:256]),
        .read_data  (sram_high_data)
    );

    trf_sram_64x21 u_sram_check (
        .clk        (sram_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_word[532:512]),
        .read_data  (sram_check_data)
    );

    // ------------------------------------------------------------------------
    // Fetch stage and forwarded row (edge g+3)
    // ------------------------------------------------------------------------

    reg         fetch_valid;
    reg [5:0]   fetch_entry;
    reg [6:0]   fetch_bytes;
    reg         forward_hit;
    reg [511:0] forward_data;
    reg         forward_poison;
    wire        forward_clk;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            fetch_valid <= 1'b0;
            forward_hit <= 1'b0;
        end else begin
            fetch_valid <= in_rd_valid;
            forward_hit <= in_rd_valid & search_hit;
        end
    end

    always @(posedge clk) begin
        fetch_entry <= in_rd_entry;
        fetch_bytes <= in_rd_bytes;
    end

    // The matched row is captured now, because a drain in the next cycle
    // can free its slot and a write can refill it.
    trf_clock_gate u_gate_forward (
        .clk         (clk),
        .enable      (in_rd_valid & search_hit),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_data   <= search_data;
        forward_poison <= search_poison;
    end

    // ------------------------------------------------------------------------
    // Syndromes (cycle g+3, registered at edge g+4)
    // ------------------------------------------------------------------------

    wire [9:0] syndrome_low;
    wire [9:0] syndrome_high;

    trf_bank_ecc_check #(
        .DATA_BITS (257)
    ) u_check_low (
        .data     ({sram_check_data[20], sram_low_data}),
        .check    (sram_check_data[9:0]),
        .syndrome (syndrome_low)
    );

    trf_bank_ecc_check #(
        .DATA_BITS (256)
    ) u_check_high (
        .data     (sram_high_data),
        .check    (sram_check_data[19:10]),
        .syndrome (syndrome_high)
    );

    reg         check_valid;
    reg [5:0]   check_entry;
    reg [6:0]   check_bytes;
    reg [511:0] check_data;
    reg         check_poison;
    reg [19:0]  check_syndrome;
    wire        check_clk;

    always @(posedge clk) begin
        if (!bank_rst_n)
            check_valid <= 1'b0;
        else
            check_valid <= fetch_valid;
    end

    trf_clock_gate u_gate_check (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    // On a forwarding hit the SRAM word is stale, so its syndromes are
    // replaced by zero and the correction stage passes the row unchanged.
    always @(posedge check_clk) begin
        check_entry    <= fetch_entry;
        check_bytes    <= fetch_bytes;
        check_data     <= forward_hit ? forward_data   : {sram_high_data, sram_low_data};
        check_poison   <= forward_hit ? forward_poison : sram_check_data[20];
        check_syndrome <= forward_hit ? 20'd0          : {syndrome_high, syndrome_low};
    end

    // ------------------------------------------------------------------------
    // Correction, poison and read masking (cycle g+4)
    // ------------------------------------------------------------------------

    wire [256:0] fixed_low;
    wire [255:0] fixed_high;
    wire         corrected_low;
    wire         corrected_high;
    wire         uncorrectable_low;
    wire         uncorrectable_high;

    trf_bank_ecc_correct #(
        .DATA_BITS (257)
    ) u_correct_low (
        .data           ({check_poison, check_data[255:0]}),
        .syndrome       (check_syndrome[9:0]),
        .corrected_data (fixed_low),
        .corrected      (corrected_low),
        .uncorrectable  (uncorrectable_low)
    );

    trf_bank_ecc_correct #(
        .DATA_BITS (256)
    ) u_correct_high (
        .data           (check_data[511:256]),
        .syndrome       (check_syndrome[19:10]),
        .corrected_data (fixed_high),
        .corrected      (corrected_high),
        .uncorrectable  (uncorrectable_high)
    );

    wire [511:0] read_keep;

    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_read_keep
            assign read_keep[8*byte_index +: 8] = {8{check_bytes > byte_index}};
        end
    endgenerate

    wire uncorrectable = uncorrectable_low | uncorrectable_high;
    wire corrected     = (corrected_low | corrected_high) & ~uncorrectable;
    wire poison        = uncorrectable | fixed_low[256];

    // ------------------------------------------------------------------------
    // Output register (edge g+5)
    // ------------------------------------------------------------------------

    wire output_clk;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            rd_valid         <= 1'b0;
            rd_poison        <= 1'b0;
            rd_corrected     <= 1'b0;
            rd_uncorrectable <= 1'b0;
        end else begin
            rd_valid         <= check_valid;
            rd_poison        <= check_valid & poison;
            rd_corrected     <= check_valid & corrected;
            rd_uncorrectable <= check_valid & uncorrectable;
        end
    end

    trf_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (check_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        rd_data     <= {fixed_high, fixed_low[255:0]} & read_keep;
        rd_entry    <= check_entry;
        rd_syndrome <= check_syndrome;
    end

endmodule
