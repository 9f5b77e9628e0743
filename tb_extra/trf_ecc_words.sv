// ============================================================================
// trf_ecc_words.sv         low-half classes of every storable word
// ============================================================================

`timescale 1ns/10ps

module trf_ecc_words;

`include "trf_bank_ecc.vh"

    localparam [8:0] LAST_POSITION = data_position(256);

    reg  [256:0] data;
    reg  [266:0] flips;
    wire [9:0]   check;
    wire [9:0]   syndrome;
    wire [256:0] fixed;
    wire         corrected;
    wire         uncorrectable;

    // Low half as stored, check bits above the poison and data bits
    trf_bank_ecc_encode #(
        .DATA_BITS (257)
    ) u_encode (
        .data  (data),
        .check (check)
    );

    trf_bank_ecc_check #(
        .DATA_BITS (257)
    ) u_check (
        .data     (data ^ flips[256:0]),
        .check    (check ^ flips[266:257]),
        .syndrome (syndrome)
    );

    trf_bank_ecc_correct #(
        .DATA_BITS (257)
    ) u_correct (
        .data           (data ^ flips[256:0]),
        .syndrome       (syndrome),
        .corrected_data (fixed),
        .corrected      (corrected),
        .uncorrectable  (uncorrectable)
    );

    int          failures;
    int          words;
    int          outside;
    int          classes [0:3];
    logic [31:0] digest;

    task automatic classify();
        #1;
        words++;
        if (syndrome[9] && syndrome[8:0] > LAST_POSITION)
            outside++;
        classes[{corrected, uncorrectable}]++;
        digest = {digest[30:0], digest[31]} ^ {30'd0, corrected, uncorrectable};
    endtask

    initial begin
        failures = 0;
        words    = 0;
        outside  = 0;
        digest   = 32'd0;
        for (int k = 0; k < 4; k++)
            classes[k] = 0;

        // Code words: both networks are sums over GF(2), so zero syndromes
        // on the unit words give zero syndromes on every word.
        flips = '0;
        for (int i = 0; i < 257; i++) begin
            data = '0;
            data[i] = 1'b1;
            #1;
            if (syndrome != 10'd0) begin
                $display("ecc_words: unit word %0d has syndrome 0x%03h", i, syndrome);
                failures++;
            end
        end

        // Every flip pattern that the two injection fields can leave in
        // the low half: none, one bit or two bits
        data = '0;
        classify();
        for (int a = 0; a < 267; a++) begin
            flips = '0;
            flips[a] = 1'b1;
            classify();
            for (int b = a + 1; b < 267; b++) begin
                flips = '0;
                flips[a] = 1'b1;
                flips[b] = 1'b1;
                classify();
            end
        end

        $display("ecc_words: %0d flip patterns, %0d with the parity set outside the word", words, outside);
        $display("ecc_words: classes clean %0d, uncorrectable %0d, corrected %0d, both %0d",
                 classes[0], classes[1], classes[2], classes[3]);
        $display("ecc_words: digest 0x%08h", digest);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d unit words with a syndrome", failures);
        $finish;
    end

endmodule
