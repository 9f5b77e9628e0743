// ============================================================================
// scan_shift_tb.sv         flush of every scan chain of one level
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int REPORT_LIMIT = 8;

    logic              shift_clk = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    // Both clocks shift at 100 MHz
    always #5 shift_clk = ~shift_clk;

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    bit pattern [CHAINS][];

    initial begin
        int unsigned state;

        // xorshift, so the pattern is the same in every simulator
        state = 32'h9e37_79b9 ^ SEED;
        foreach (LENGTH[k]) begin
            pattern[k] = new[LENGTH[k] + MARGIN];
            for (int bit_index = 0; bit_index < LENGTH[k] + MARGIN; bit_index++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[k][bit_index] = state[7];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // The bit driven in cycle c leaves a chain of length L in cycle c + L,
    // inverted once for every inverting stage.

    int compared   [CHAINS];
    int mismatches [CHAINS];

    initial begin
        int longest;
        int total_cycles;
        int total_compared;
        int total_mismatches;
        logic expected;

        longest = 0;
        foreach (LENGTH[k])
            if (LENGTH[k] > longest)
                longest = LENGTH[k];
        total_cycles = 2 * longest + MARGIN;

        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            @(posedge shift_clk);
            #1;
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = (cycle < LENGTH[k] + MARGIN) ? pattern[k][cycle] : 1'b0;

            @(negedge shift_clk);
            for (int k = 0; k < CHAINS; k++) begin
                int position;
                position = cycle - LENGTH[k];
                if (position >= 0 && position < LENGTH[k] + MARGIN) begin
                    expected = pattern[k][position] ^ INVERT[k];
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        mismatches[k]++;
                        if (mismatches[k] <= REPORT_LIMIT)
                            $display("scan_shift: mismatch chain %0d bit %0d out %b expected %b",
                                     k, position, scan_out[k], expected);
                    end
                end
            end
        end

        total_compared   = 0;
        total_mismatches = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("scan_shift: chain %0d compared %0d mismatches %0d", k, compared[k], mismatches[k]);
            total_compared   += compared[k];
            total_mismatches += mismatches[k];
        end
        $display("scan_shift: end chains %0d compared %0d mismatches %0d",
                 CHAINS, total_compared, total_mismatches);
        if (total_mismatches != 0)
            $error("scan shift mismatches");
        $finish;
    end

endmodule
