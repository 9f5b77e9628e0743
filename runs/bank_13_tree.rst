.. ==========================================================================
.. bank_13_tree.rst        partition with its far tree buffers sized up
.. ==========================================================================

=================================================
Run bank 13: far-reaching tree buffers sized up
=================================================

Run bank 12's partition failed the project's clock slew check: 105.5 ps
at SS on the inputs of the leaf buffers ``clkbuf_leaf_7_clk`` and
``clkbuf_leaf_8_clk``, and 87 to 90 ps on three more leaves of the same
net, against 85 ps. The net ``clknet_2_1__f_clk`` is a trunk net of the
ungated tree: a BUFx6f drives five leaf buffers over 158 um of routed wire
(M2 to M6, mostly M5 and M6), the farthest 74 um away at the south edge.
Leaves 7 and 8 each drive one spare flop alone (islands 4 and 6), which
the tree builder clustered on their own, since they lie far from every
other register. The builder aims only at the registers' clock pins, so
nothing bounded that trunk net. The gated branches' trunk nets of the same
reach (65 to 68 um, 21 to 26 loads) have BUFx24 drivers and stay under
85 ps. The flow's final extraction read the same 105.7 ps as sign-off's
105.5 ps, so the flow's extraction served to judge the attempts below.

Attempts, each built to GDS by ``make bank-final`` on 8 threads in a
folder of its own:

1. The tree builder's ``-distance_between_buffers 60``: the builder then
   chose weaker cells (a BUFx3 over 45 um, an ICGx1 into a BUFx10) and
   the worst slew rose to 164.5 ps. Not taken.
2. ``set_wire_rc -clock -layer M4`` ahead of the tree, as the top has:
   the layout tool prices trunks by the layers they will take and ignores
   that setting (EST-0326); the DEF came out the same bit for bit. Not
   taken.
3. After the tree, every tree buffer that drives only tree cells, one of
   them more than 40 um away, takes the BUFx24: seven were sized up and
   the clock slew fell to 79.1 ps. But the placement and routes after
   the tree changed, and detours of 250 to 300 um along the south edge
   between cells 40 to 90 um apart (263 nets over 2.5 times their
   bounding box) put 39 signal pins over the cells' 320 ps slew limit in
   sign-off (``electrical`` failed, 501 ps at worst). A slew repair on the
   routed extraction inserted 35 buffers, whose nets detoured again
   (612 ps). Not taken.
4. The same sizing in the routed repair stage (``flow/eco_hold.tcl``),
   ahead of the hold repair, on the routed layout of run bank 12: the
   seven buffers are legalized with every other cell held and their nets
   routed again with the hold buffers'. Taken, at commit 5a36263.

Attempt 4's seven buffers::

    clkbuf_1_1_0_clk   BUFx12f  40.3 um
    clkbuf_0__03814_   BUFx10   49.5 um
    clkbuf_0__03809_   BUFx12   66.5 um
    clkbuf_0__03811_   BUFx16f  65.2 um
    clkbuf_2_0__f_clk  BUFx6f   49.1 um
    clkbuf_2_1__f_clk  BUFx6f   74.2 um
    clkbuf_2_2__f_clk  BUFx6f   45.7 um

The stage read setup +57.6 ps and hold +5.9 ps before, as in run bank 12,
and +50.5 ps and +18.3 ps after, with 1,437 cells added or resized and
2,432 nets routed again. Its slew and capacitance repair found nothing
to do, and the stage's final report lists no slew or capacitance
violation.

The layout was signed off with ``signoff run signoff/trf_bank.toml``,
which compared its figures with run bank 12's record::

    SIGNOFF PASS trf_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

and the clock slew check (``make bank-clock-slew`` on that run's
extraction) passed at every corner and mode: 81.2 ps at SS on
``clkbuf_leaf_6__03810_/A``, a gated leaf, and 72.7 ps at TT. The final
DEF's MD5 sum begins 9d7e6b9dcdaf.

1 Figures
=========

=================================  ==================  ==================
Figure                             Run bank 12         Run bank 13
=================================  ==================  ==================
spare islands, cells, flops        17, 357, 17         17, 357, 17
logic cells without spares         16,320              16,395
setup at SS, sign-off              +67.9 ps            +62.9 ps
hold at FF, sign-off               +19.6 ps            +17.8 ps
power at SS on the workload        16.00 mW            16.02 mW
IR drop                            0.30%               0.30%
port register skew at SS           13.8 ps             16.2 ps
clock slew at SS (own check)       105.5 ps            81.2 ps
spare reach, worst                 30.2 um             30.2 um
=================================  ==================  ==================

Sign-off's worst setup path runs from the low data SRAM's ``rd_out[116]``
into ``check_syndrome[6]``, and its worst hold from ``req_wr_data[379]``
into ``in_wr_data[379]``.
