// ============================================================================
// trf_write_port.v         write stream skid and write bus register
// ============================================================================

module trf_write_port #(
    parameter BEATS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_open,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire         in_poison,

    input  wire         issue,
    input  wire         issue_bank_row,
    input  wire [2:0]   issue_bank,
    input  wire [5:0]   issue_entry,
    input  wire [6:0]   issue_bytes,

    output wire         beat_avail,
    output reg          beat_taken,

    output reg          bus_valid,
    output reg  [2:0]   bus_bank,
    output reg  [5:0]   bus_entry,
    output reg  [6:0]   bus_bytes,
    output reg  [511:0] bus_data,
    output reg          bus_poison
);

    // ------------------------------------------------------------------------
    // Skid occupancy
    // ------------------------------------------------------------------------

    localparam SLOT_BITS = (BEATS > 2) ? 2 : 1;
    localparam [SLOT_BITS-1:0] LAST_SLOT = BEATS - 1;

    reg [1:0]           skid_count;
    reg [SLOT_BITS-1:0] write_slot;
    reg [SLOT_BITS-1:0] read_slot;

    wire skid_push = in_valid && in_ready;
    wire skid_pop  = issue;

    assign in_ready   = port_open && (skid_count != BEATS);
    assign beat_avail = skid_count != 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            write_slot <= {SLOT_BITS{1'b0}};
            read_slot  <= {SLOT_BITS{1'b0}};
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_push) begin
                write_slot <= (write_slot == LAST_SLOT) ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;
            end
            if (skid_pop) begin
                read_slot <= (read_slot == LAST_SLOT) ? {SLOT_BITS{1'b0}} : read_slot + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------

    wire [512:0] slot_beat [0:BEATS-1];

    // The write slot's entry is free while in_ready is high, so it loads on
    // every such cycle and its enable leaves out in_valid, which reaches the
    // early gate too late (run trf 08).
    genvar slot;
    generate
        for (slot = 0; slot < BEATS; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg [512:0] beat;

            trf_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_ready && (write_slot == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                beat <= {in_poison, in_data};
            end

            assign slot_beat[slot] = beat;
        end
    endgenerate

    wire [512:0] oldest_beat = slot_beat[read_slot];

    // ------------------------------------------------------------------------
    // Write bus register
    // ------------------------------------------------------------------------

    // Only bank rows load the bus. A zero row pops its beat and the bus
    // keeps the previous row, which no partition takes while bus_valid is low.
    wire bus_load = issue && issue_bank_row;
    wire bus_clk;

    trf_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (bus_load),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_bank   <= issue_bank;
        bus_entry  <= issue_entry;
        bus_bytes  <= issue_bytes;
        bus_data   <= oldest_beat[511:0];
        bus_poison <= oldest_beat[512];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_valid  <= 1'b0;
            beat_taken <= 1'b0;
        end else begin
            bus_valid  <= bus_load;
            beat_taken <= skid_pop;
        end
    end

endmodule
