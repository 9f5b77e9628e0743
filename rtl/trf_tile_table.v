// ============================================================================
// trf_tile_table.v         sixteen tile entries with two read ports
// ============================================================================

module trf_tile_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write,
    input  wire [15:0] write_select,
    input  wire [29:0] write_entry,

    input  wire [15:0] read_select,
    output wire [29:0] read_entry,

    input  wire [3:0]  table_rd_index,
    output wire [29:0] table_rd_data
);

    // Entries are packed as TILE_n: rows, bytes, base, stride from bit 0
    wire [16*30-1:0] entries;
    wire [16*30-1:0] selected;

    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : g_entry
            reg [29:0] entry;

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry <= 30'd0;
                end else if (write & write_select[tile]) begin
                    entry <= write_entry;
                end
            end

            assign entries[tile*30 +: 30]  = entry;
            assign selected[tile*30 +: 30] = entry & {30{read_select[tile]}};
        end
    endgenerate

    reg [29:0] read_or;
    integer    i;

    always @(*) begin
        read_or = 30'd0;
        for (i = 0; i < 16; i = i + 1) begin
            read_or = read_or | selected[i*30 +: 30];
        end
    end

    assign read_entry    = read_or;
    assign table_rd_data = entries[table_rd_index*30 +: 30];

endmodule
