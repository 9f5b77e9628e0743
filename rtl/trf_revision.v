// ============================================================================
// trf_revision.v           metal-programmable revision field
// ============================================================================

module trf_revision #(
    parameter [7:0] VALUE = 8'h00
) (
    output wire [7:0] revision
);

    // Each bit has both tie cells beside it, so that a change of metal and
    // vias alone can set it to either value. The tie outputs are kept as
    // wires, so that synthesis cannot fold the constant into the read logic.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            (* keep *) wire high;
            (* keep *) wire low;

            TIEHIx1_ASAP7_75t_R u_high (
                .H (high)
            );

            TIELOx1_ASAP7_75t_R u_low (
                .L (low)
            );

            assign revision[bit_index] = VALUE[bit_index] ? high : low;
        end
    endgenerate

endmodule
