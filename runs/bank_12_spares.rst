.. ==========================================================================
.. bank_12_spares.rst      partition with spare islands and routed hold
.. ==========================================================================

=========================================================
Run bank 12: spare islands and hold repair after routing
=========================================================

The partition was rebuilt with the spare islands of the design plan,
section 9, from commit 03eb439, by ``make bank-final bank-views`` on 8
threads, and signed off with ``signoff run signoff/trf_bank.toml
--record``::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Three builds came before it. The first, with islands on a 40 um grid,
was stopped after the design review (finding S2) moved the pitch to
30 um. The second, at 30 um with reach islands only at cells placed by
global placement, gave 11 islands. The third, with reach islands on a
2 um lattice of free row places, gave 17 islands and passed sign-off, but
with hold at FF at +5.3 ps, under the +10 ps target, on a scan path from
``in_wr_data[277]`` into ``u_queue.g_slot[1].data[185]``, whose capture
clock on another gated branch came 28 ps after the launch. The tree stage
had read +15.0 ps, and the routed layout's own extraction read +5.9 ps. A
hold margin of 25 ps at the tree stage cured it at the cost of 1,492 hold
buffers more in each copy, which would have broken the cell budget by
about 12,000 cells over the eight copies, so that build was not taken.
Instead a last stage (``flow/eco_hold.tcl``) repairs hold to 15 ps on the
routed layout's extraction.

1 Layout
========

The figures of the final layout are given below beside those of release
1.2 (run bank 11).

=================================  ==================  ==================
Figure                             Run bank 11         Run bank 12
=================================  ==================  ==================
spare islands, cells, flops        --                  17, 357, 17
logic cells without spares         16,331              16,320
hold buffers                       1,872               2,166
setup at SS, sign-off              +62.0 ps            +67.9 ps
hold at FF, sign-off               +14.5 ps            +19.6 ps
power at SS on the workload        15.97 mW            16.00 mW
IR drop                            0.30%               0.30%
clock skew, port skew              34.8 ps, 14.5 ps    53.3 ps, 13.8 ps
register clock arrival at SS       239.1 ps            221.1 ps
scan chains                        404 to 410          407 to 412 flops
SLVT share                         --                  8.6%
=================================  ==================  ==================

The routed hold stage found 150 endpoints under 15 ps, inserted 591 hold
buffers and resized 720 cells, and left +19.8 ps on its own extraction,
which sign-off read as +19.6 ps. ``make spare-reach`` puts every placed
cell within 30.2 um of an island (mean 12.1 um).

2 Not met and not checked
=========================

The project's clock slew check, run after the top's sign-off, fails on
the partition: 105.5 ps at SS on the inputs of ``clkbuf_leaf_7_clk`` and
``clkbuf_leaf_8_clk`` of the ungated tree, against 85 ps (73.9 ps in run
bank 11). Sign-off's own clock slew at register pins reads 41.4 ps. The
cause was not traced, and whether the spare flops on the ungated tree
take part in it was not checked.

The hold stage's resizing raised the partition's SLVT share to 8.6%,
which stays far under the 32% limit but was not traced cell by cell. Why
the tree's skew at the registers grew from 34.8 to 53.3 ps with the
islands in place was not traced.
