// ============================================================================
// trf_bank_queue.v         write-holding queue with read forwarding
// ============================================================================

module trf_bank_queue #(
    parameter DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         push,
    input  wire [5:0]   push_entry,
    input  wire [511:0] push_data,
    input  wire         push_poison,
    input  wire [21:0]  push_flips,
    input  wire         pop,

    output wire         head_valid,
    output reg  [5:0]   head_entry,
    output reg  [511:0] head_data,
    output reg          head_poison,
    output reg  [21:0]  head_flips,

    input  wire [5:0]   search_entry,
    output wire         search_hit,
    output reg  [511:0] search_data,
    output reg          search_poison
);

    localparam POINTER_BITS = (DEPTH > 2) ? 2 : 1;

    // ------------------------------------------------------------------------
    // Pointers and valid bits
    // ------------------------------------------------------------------------

    wire [POINTER_BITS-1:0] head;
    wire [POINTER_BITS-1:0] tail;
    reg  [DEPTH-1:0]        valid;
    wire [DEPTH-1:0]        head_select;
    wire [DEPTH-1:0]        tail_select;

    function [POINTER_BITS-1:0] next_pointer;
        input [POINTER_BITS-1:0] pointer;
        integer                  slot_number;
        begin
            slot_number = {{(32-POINTER_BITS){1'b0}}, pointer} + 1;
            if (slot_number == DEPTH)
                slot_number = 0;
            next_pointer = slot_number[POINTER_BITS-1:0];
        end
    endfunction

    generate
        if (DEPTH > 1) begin : g_pointers
            reg [POINTER_BITS-1:0] head_pointer;
            reg [POINTER_BITS-1:0] tail_pointer;

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_pointer <= {POINTER_BITS{1'b0}};
                    tail_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    if (pop)
                        head_pointer <= next_pointer(head_pointer);
                    if (push)
                        tail_pointer <= next_pointer(tail_pointer);
                end
            end

            assign head = head_pointer;
            assign tail = tail_pointer;
        end else begin : g_single
            assign head = 1'b0;
            assign tail = 1'b0;
        end
    endgenerate

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin : g_select
            assign head_select[slot_index] = valid[slot_index] & (head == slot_index);
            assign tail_select[slot_index] = (tail == slot_index);
        end
    endgenerate

    // A push into the slot popped in the same cycle keeps it valid.
    always @(posedge clk) begin
        if (!rst_n)
            valid <= {DEPTH{1'b0}};
        else
            valid <= (valid & ~({DEPTH{pop}} & head_select)) | ({DEPTH{push}} & tail_select);
    end

    assign head_valid = |valid;

    // ------------------------------------------------------------------------
    // Slot storage
    // ------------------------------------------------------------------------

    wire [DEPTH*6-1:0]   slot_entry;
    wire [DEPTH*512-1:0] slot_data;
    wire [DEPTH-1:0]     slot_poison;
    wire [DEPTH*22-1:0]  slot_flips;

    generate
        for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin : g_slot
            wire        slot_clk;
            reg [5:0]   entry;
            reg [511:0] data;
            reg         poison;
            reg [21:0]  flips;

            trf_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & tail_select[slot_index]),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry  <= push_entry;
                data   <= push_data;
                poison <= push_poison;
                flips  <= push_flips;
            end

            assign slot_entry[6*slot_index +: 6]     = entry;
            assign slot_data[512*slot_index +: 512]  = data;
            assign slot_poison[slot_index]           = poison;
            assign slot_flips[22*slot_index +: 22]   = flips;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head of queue
    // ------------------------------------------------------------------------

    // Every head output reads zero while the queue is empty. The partition
    // relies on this to write zero rows during initialization.
    integer slot;

    always @* begin
        head_entry  = 6'd0;
        head_data   = 512'd0;
        head_poison = 1'b0;
        head_flips  = 22'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            head_entry  = head_entry  | (slot_entry[6*slot +: 6]    & {6{head_select[slot]}});
            head_data   = head_data   | (slot_data[512*slot +: 512] & {512{head_select[slot]}});
            head_poison = head_poison | (slot_poison[slot]          & head_select[slot]);
            head_flips  = head_flips  | (slot_flips[22*slot +: 22]  & {22{head_select[slot]}});
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding search
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0] match;
    reg  [DEPTH-1:0] hit_select;

    generate
        for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin : g_match
            assign match[slot_index] = valid[slot_index] & (slot_entry[6*slot_index +: 6] == search_entry);
        end
    endgenerate

    assign search_hit = |match;

    // Age of a slot counted from the head, zero for the oldest
    function [1:0] age;
        input integer            slot_number;
        input [POINTER_BITS-1:0] pointer;
        integer                  distance;
        begin
            distance = slot_number - {{(32-POINTER_BITS){1'b0}}, pointer};
            if (distance < 0)
                distance = distance + DEPTH;
            age = distance[1:0];
        end
    endfunction

    // Newest match
    integer other;

    always @* begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            hit_select[slot] = match[slot];
            for (other = 0; other < DEPTH; other = other + 1)
                if (match[other] && age(other, head) > age(slot, head))
                    hit_select[slot] = 1'b0;
        end
    end

    always @* begin
        search_data   = 512'd0;
        search_poison = 1'b0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            search_data   = search_data   | (slot_data[512*slot +: 512] & {512{hit_select[slot]}});
            search_poison = search_poison | (slot_poison[slot]          & hit_select[slot]);
        end
    end

endmodule
