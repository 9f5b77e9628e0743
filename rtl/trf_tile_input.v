// ============================================================================
// trf_tile_input.v         tile-op register and decode
// ============================================================================

module trf_tile_input (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       port_open,

    input  wire       tile_valid,
    output wire       tile_ready,
    input  wire [2:0] tile_opcode,
    input  wire       tile_thread,
    input  wire [2:0] tile_index,
    input  wire [4:0] tile_rows,
    input  wire [6:0] tile_bytes,
    input  wire [8:0] tile_base,
    input  wire [8:0] tile_stride,
    input  wire [3:0] tile_tag,

    input  wire       op_leave,
    output wire       accept_stream,

    output reg        op_full,
    output reg        op_config,
    output reg        op_drop,
    output reg  [3:0] op_stream,
    output reg [15:0] op_tile_select,
    output reg  [4:0] op_rows,
    output reg  [6:0] op_bytes,
    output reg  [8:0] op_base,
    output reg  [8:0] op_stride,
    output reg  [3:0] op_tag
);

    // ------------------------------------------------------------------------
    // Handshake and decode
    // ------------------------------------------------------------------------

    wire       handshake  = tile_valid & tile_ready;
    wire       rows_valid = (tile_rows != 5'd0) & (tile_rows <= 5'd16);
    wire       is_config  = (tile_opcode == 3'd0);
    wire       is_stream  = (tile_opcode != 3'd0) & (tile_opcode <= 3'd4);
    wire [3:0] stream_one_hot;

    assign stream_one_hot[0] = (tile_opcode == 3'd1) & rows_valid;
    assign stream_one_hot[1] = (tile_opcode == 3'd2) & rows_valid;
    assign stream_one_hot[2] = (tile_opcode == 3'd3) & rows_valid;
    assign stream_one_hot[3] = (tile_opcode == 3'd4) & rows_valid;

    assign tile_ready    = port_open & ~op_full;
    assign accept_stream = handshake & is_stream & rows_valid;

    // Rows and bytes are clamped here, which changes no valid stream op.
    wire [4:0] rows_clamped  = (tile_rows > 5'd16) ? 5'd16 : tile_rows;
    wire [6:0] bytes_clamped = (tile_bytes > 7'd64) ? 7'd64 : tile_bytes;

    // CONFIG and dropped ops leave in their first cycle
    wire empty_now = op_config | op_drop | op_leave;

    // ------------------------------------------------------------------------
    // Op register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            op_full   <= 1'b0;
            op_config <= 1'b0;
            op_drop   <= 1'b0;
            op_stream <= 4'd0;
        end else if (handshake) begin
            op_full   <= 1'b1;
            op_config <= is_config;
            op_drop   <= ~is_config & ~(is_stream & rows_valid);
            op_stream <= stream_one_hot;
        end else if (empty_now) begin
            op_full   <= 1'b0;
            op_config <= 1'b0;
            op_drop   <= 1'b0;
            op_stream <= 4'd0;
        end
    end

    // The tile is held one-hot, which keeps the table and interlock reads
    // of the op's first cycle to one AND-OR level.
    always @(posedge clk) begin
        if (!rst_n) begin
            op_tile_select <= 16'd0;
            op_rows        <= 5'd0;
            op_bytes       <= 7'd0;
            op_base        <= 9'd0;
            op_stride      <= 9'd0;
            op_tag         <= 4'd0;
        end else if (handshake) begin
            op_tile_select <= 16'd1 << {tile_thread, tile_index};
            op_rows        <= rows_clamped;
            op_bytes       <= bytes_clamped;
            op_base        <= tile_base;
            op_stride      <= tile_stride;
            op_tag         <= tile_tag;
        end
    end

endmodule
