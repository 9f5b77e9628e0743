// ============================================================================
// trf_b0_priority_check.sv  B0's store priority only with a STORE request
// ============================================================================

`timescale 1ns/1ps

// A second root beside the B0 bench. The OPERAND grant of B0 leaves out
// the STORE request, because a count of 4 or more comes only while the
// STORE row is requested (design review, finding B1). This root checks
// that in every cycle and counts the cycles of priority.
module trf_b0_priority_check;

    wire has_priority = trf_tb.dut.u_control.u_arbiter.st_priority;
    wire st_request   = trf_tb.dut.u_control.u_arbiter.bank_request[1];

    longint held;
    longint unrequested;

    initial begin
        held        = 0;
        unrequested = 0;
    end

    // Sampled with the bench's handshakes, a quarter period and a little
    // more after the falling edge.
    always @(negedge trf_tb.clk) begin
        if (trf_tb.edge_count > 0) begin
            #(trf_tb.period_ns * 0.3);
            if (has_priority === 1'b1) begin
                held++;
                if (st_request !== 1'b1) begin
                    unrequested++;
                    $error("cycle %0d: store priority without a STORE bank request", trf_tb.cycle);
                end
            end
        end
    end

    final begin
        $display("b0_priority: %0d cycles with priority, %0d of them without a STORE request", held, unrequested);
    end

endmodule
