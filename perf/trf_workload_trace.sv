// ============================================================================
// trf_workload_trace.sv    per-cycle stream state of the workload run
// ============================================================================

`timescale 1ns/1ps

// A second root beside trf_tb. It reads the design's control signals by
// hierarchical names and writes one line a cycle, so the design and the
// bench stay as they are.
module trf_workload_trace;

    // ========================================================================
    // Signals of the design
    // ========================================================================

    wire [3:0] active;
    wire [3:0] issue;
    wire [3:0] bank_request;
    wire [3:0] bank_blocked;
    wire [3:0] chase_ok;
    wire [3:0] start;
    wire [3:0] candidate;
    wire [3:0] candidate_ok;
    wire [3:0] resource;
    wire [3:0] port_move;
    wire [7:0] full;
    wire [31:0] bank_select;
    wire [15:0] chase_stream_ok;

    assign issue        = trf_tb.dut.u_control.issue;
    assign active       = trf_tb.dut.u_control.generator_active;
    assign bank_request = trf_tb.dut.u_control.u_arbiter.bank_request;
    assign full         = trf_tb.dut.u_control.u_arbiter.full;
    assign bank_select  = trf_tb.dut.u_control.generator_bank_select;
    assign chase_ok     = trf_tb.dut.u_control.chase_ok;
    assign start        = trf_tb.dut.u_control.start;

    assign bank_blocked[0] = |(full & bank_select[7:0]);
    assign bank_blocked[1] = |(full & bank_select[15:8]);
    assign bank_blocked[2] = |(full & bank_select[23:16]);
    assign bank_blocked[3] = |(full & bank_select[31:24]);

    assign resource[0] = trf_tb.dut.u_control.ld_beat_avail;
    assign resource[1] = trf_tb.dut.u_control.st_credit_avail;
    assign resource[2] = trf_tb.dut.u_control.opnd_credit_avail;
    assign resource[3] = trf_tb.dut.u_control.res_beat_avail;

    assign candidate[0]    = trf_tb.dut.u_control.g_stream[0].u_queue.queued | trf_tb.dut.u_control.g_stream[0].u_queue.in_valid;
    assign candidate[1]    = trf_tb.dut.u_control.g_stream[1].u_queue.queued | trf_tb.dut.u_control.g_stream[1].u_queue.in_valid;
    assign candidate[2]    = trf_tb.dut.u_control.g_stream[2].u_queue.queued | trf_tb.dut.u_control.g_stream[2].u_queue.in_valid;
    assign candidate[3]    = trf_tb.dut.u_control.g_stream[3].u_queue.queued | trf_tb.dut.u_control.g_stream[3].u_queue.in_valid;
    assign candidate_ok[0] = trf_tb.dut.u_control.g_stream[0].u_queue.candidate_ok;
    assign candidate_ok[1] = trf_tb.dut.u_control.g_stream[1].u_queue.candidate_ok;
    assign candidate_ok[2] = trf_tb.dut.u_control.g_stream[2].u_queue.candidate_ok;
    assign candidate_ok[3] = trf_tb.dut.u_control.g_stream[3].u_queue.candidate_ok;

    assign chase_stream_ok[3:0]   = trf_tb.dut.u_control.g_stream[0].u_generator.chase_stream_ok;
    assign chase_stream_ok[7:4]   = trf_tb.dut.u_control.g_stream[1].u_generator.chase_stream_ok;
    assign chase_stream_ok[11:8]  = trf_tb.dut.u_control.g_stream[2].u_generator.chase_stream_ok;
    assign chase_stream_ok[15:12] = trf_tb.dut.u_control.g_stream[3].u_generator.chase_stream_ok;

    assign port_move[0] = trf_tb.ld_valid & trf_tb.dut_ld_ready;
    assign port_move[1] = trf_tb.dut_st_valid & trf_tb.st_ready;
    assign port_move[2] = trf_tb.dut_opnd_valid & trf_tb.opnd_ready;
    assign port_move[3] = trf_tb.res_valid & trf_tb.dut_res_ready;

    // ========================================================================
    // Cause of each stream's cycle
    // ========================================================================

    // Codes, first match wins:
    //   I issued, S op started (idle generator), W op waits on an earlier
    //   op as a whole, N no op, R no beat or credit, C row waits on the
    //   row of another stream (followed by that stream's digit), F bank
    //   full, D bank given to the other stream of its kind, U none of these.
    function automatic string cause(input int s);
        string text;
        if (issue[s]) return "I";
        if (!active[s]) begin
            if (start[s]) return "S";
            if (candidate[s] && !candidate_ok[s]) return "W";
            return "N";
        end
        if (!resource[s]) begin
            text = "R";
            if (!chase_ok[s]) text = "R+";
            return text;
        end
        if (!chase_ok[s]) begin
            text = "C";
            for (int k = 0; k < 4; k++) begin
                if (!chase_stream_ok[4*s + k]) text = {text, $sformatf("%0d", k)};
            end
            return text;
        end
        if (bank_request[s] && bank_blocked[s]) return "F";
        if (bank_request[s]) return "D";
        return "U";
    endfunction

    // ========================================================================
    // One line a cycle
    // ========================================================================

    int    file;
    string path;

    initial begin
        file = 0;
        if ($value$plusargs("trace_file=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) begin
                $display("trace: cannot open %s", path);
                $fatal(1);
            end
        end
    end

    // Sampled where the bench counts its handshakes, a quarter period after
    // the falling edge, so a line belongs to the bench's cycle number.
    always @(negedge trf_tb.clk) begin
        if (file != 0 && trf_tb.edge_count > 0) begin
            #(trf_tb.period_ns * 0.3);
            $fwrite(file, "%0d %b %s %s %s %s\n", trf_tb.cycle, port_move, cause(0), cause(1), cause(2), cause(3));
        end
    end

endmodule
