// ============================================================================
// trf_status.v             completion pulses, tags and busy
// ============================================================================

module trf_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_open,

    input  wire        accept_stream,
    input  wire [3:0]  complete,
    input  wire [15:0] complete_tag,

    output wire        sts_ld_done,
    output wire        sts_st_done,
    output wire        sts_opnd_done,
    output wire        sts_res_done,
    output wire [3:0]  sts_ld_tag,
    output wire [3:0]  sts_st_tag,
    output wire [3:0]  sts_opnd_tag,
    output wire [3:0]  sts_res_tag,
    output wire        sts_busy
);

    // ------------------------------------------------------------------------
    // Done pulses
    // ------------------------------------------------------------------------

    reg [3:0]  done;
    reg [15:0] done_tag;

    wire [15:0] tag_mask = {{4{complete[3]}}, {4{complete[2]}}, {4{complete[1]}}, {4{complete[0]}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            done     <= 4'd0;
            done_tag <= 16'd0;
        end else begin
            done     <= complete;
            done_tag <= complete_tag & tag_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    // The count holds ops accepted before the last cycle and not yet given a
    // done pulse. It is updated only from registers, so neither the grant
    // nor the tile-op inputs reach its adder. An op accepted in the last
    // cycle cannot have completed, so it makes the block busy by itself.
    reg [5:0] outstanding;
    reg       accepted;
    reg       busy;

    wire [2:0] pulses      = {2'b00, done[0]} + {2'b00, done[1]} + {2'b00, done[2]} + {2'b00, done[3]};
    wire [2:0] completions = {2'b00, complete[0]} + {2'b00, complete[1]} + {2'b00, complete[2]} + {2'b00, complete[3]};
    wire [5:0] outstanding_next = outstanding + {5'd0, accepted} - {3'd0, pulses};

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 6'd0;
            accepted    <= 1'b0;
            busy        <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            accepted    <= accept_stream;
            busy        <= accept_stream | (outstanding_next != {3'd0, completions});
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign sts_ld_done   = done[0] & port_open;
    assign sts_st_done   = done[1] & port_open;
    assign sts_opnd_done = done[2] & port_open;
    assign sts_res_done  = done[3] & port_open;
    assign sts_ld_tag    = done_tag[3:0] & {4{port_open}};
    assign sts_st_tag    = done_tag[7:4] & {4{port_open}};
    assign sts_opnd_tag  = done_tag[11:8] & {4{port_open}};
    assign sts_res_tag   = done_tag[15:12] & {4{port_open}};
    assign sts_busy      = busy & port_open;

endmodule
