// ============================================================================
// reset_check_tb.sv        four-state reset check of one level
// ============================================================================

`timescale 1ns/10ps

module reset_check_tb;

    localparam int RESET_EDGES  = 4;
    localparam int RELEASE_EDGE = RESET_EDGES + 1;
    localparam int OPEN_CYCLE   = RELEASE_EDGE + 72;
    localparam int LAST_CYCLE   = OPEN_CYCLE + 200;
    localparam int REPORT_LIMIT = 4;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // aclk is clk divided by two with rising edges aligned, and rising edge
    // n of clk is at n - 0.5 ns. rst_n is sampled low at edges 1 to 4 and
    // aresetn at aclk edges 1 and 3, their minimum lengths.

    logic clk     = 1'b0;
    logic aclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic aresetn = 1'b0;

    always begin
        #0.5;
        clk  = 1'b1;
        aclk = ~aclk;
        #0.5;
        clk  = 1'b0;
    end

    initial begin
        #(RESET_EDGES);
        rst_n   = 1'b1;
        aresetn = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Level under test
    // ------------------------------------------------------------------------
    // Sets FIRST_CYCLE, CONTROLS, CONTROL_NAMES and control, and holds every
    // other input at zero.

    `include "reset_dut.svh"

    // ------------------------------------------------------------------------
    // Check every cycle
    // ------------------------------------------------------------------------

    int unknown [CONTROLS];

    initial begin
        int total;

        for (int cycle = 1; cycle <= LAST_CYCLE; cycle++) begin
            @(posedge clk);
            #0.25;
            if (cycle >= FIRST_CYCLE) begin
                for (int index = 0; index < CONTROLS; index++) begin
                    if ($isunknown(control[index])) begin
                        unknown[index]++;
                        if (unknown[index] <= REPORT_LIMIT)
                            $display("reset_check: unknown %s value %b in cycle %0d",
                                     CONTROL_NAMES[index], control[index], cycle);
                    end
                end
            end
        end

        total = 0;
        for (int index = 0; index < CONTROLS; index++)
            total += unknown[index];
        $display("reset_check: end cycles %0d to %0d outputs %0d unknown %0d",
                 FIRST_CYCLE, LAST_CYCLE, CONTROLS, total);
        if (total != 0)
            $error("control outputs unknown after reset");
        $finish;
    end

endmodule
