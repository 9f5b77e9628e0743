// ============================================================================
// slvt_heavy.v             netlist with two SLVT cells of three
// ============================================================================

module slvt_heavy (
    input  wire a,
    input  wire b,
    output wire y
);
    wire n1;
    wire n2;
    NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL   u_inv  (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_R    u_buf  (.A(n2), .Y(y));
endmodule
