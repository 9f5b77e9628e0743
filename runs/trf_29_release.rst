.. ==========================================================================
.. trf_29_release.rst      release 1.5, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run trf 29: release 1.5 from a clean checkout
=============================================

Release 1.5 mends the layout of A0's top, which B0 and B1 inherit: its
clock taps off the spine and their feeds, where the project's clock slew
check read 133.0 ps at SS against 85 ps, and its spare islands, which
left 1,166 of its cells more than 32 um from a spare (run trf 28). The
RTL, the partition and the interface's budgets are unchanged. Five builds
of the top led to the change, and its release run built the partition,
A0's top, B0 by its ECO on A0 and B1 by its metal-only ECO on B0, all
from commit 5f6a820, and signed off all four configurations.

1 Causes and changes
====================

The clock taps off the spine were keyed by band, the row of partitions
nearest to their registers, and by 40 um spans from the spine. A span of
band 2 east took registers and gate copies from the channels on both
sides of partition ``u_bank_5``, 90 um apart, and its tap
``clk_tap_band_2_east_0`` stood between them. The tree builder took only
part of those sinks into its leaves and left a gate copy,
``u_res_port.u_bus_gate.u_icg_clone_61``, on the tap's own net 62 um away,
with the leaf tree's root 50 um away: 209.6 um of routed wire, and
133.0 ps at the gate copy's clock pin in sign-off's extraction. The runs
of repeaters that fed the taps were drawn straight from the spine's
centre to each tap, across the partitions, and legalization moved the
repeaters that fell on a partition into the channels: segments of up to
146.6 um, and 101.0 ps at the input of ``clk_trunk_east_2_3_run_3`` after
130.0 um of routed wire. The routed repair stage had taken a delay cell
out ahead of ``clk_tap_band_2_east_0``; delay cells stand beside their tap,
so the removal left the tap's input on the repeater beside it, and the
slew lay on the tap's output net.

Each tap off the spine now serves one 40 um span of one channel, the
core's south and north edges counting as channels and the side margins'
few sinks joining the outer span of the nearest one, and the taps of a
channel hang on one chain of repeaters that runs from the centre along
the spine to the channel and along it, at most 100 um between repeaters.
A tap takes its clock from the segment that passes it
(``flow/trf/clock_trunk.tcl``, top-level flow, section 8.1).

The top took its reach islands at the cells of global placement, before
the placement's repair put its buffers on the port wires in the channels
and side margins. 1,013 of the 1,166 cells beyond 32 um were such
buffers, present at placement. The islands, and the scan chains and port
drivers that follow them, are now made after that repair, on cells
legalized first (``flow/trf/place_repair.tcl``, top-level flow, section 7).

The flow now repairs ``st_ready`` to a budget 20 ps tighter than the
interface's (``constraints/trf.sdc``, flow mode only, top-level flow,
section 5.1), since build c below read its paths to the store head
registers 16.3 ps lower in sign-off than in the routed repair stage.

2 Builds
========

Each build ran the top from its floorplan in the project's build folder
on 8 threads, on the partition of run bank 13.

=====  ==============================================  ========================================
Build  Change                                          Result
=====  ==============================================  ========================================
a      channel chains with a repeater at the foot of   61 taps, 167 trunk cells; the tree
       every tap, side margins on branches of their    stage's target 631.6 ps (508.3 ps in
       own, spine taps in a west and an east half      run trf 28), 520 delay cells; global
                                                       route setup -72.9 ps; not routed
b      taps on the segment that passes them, margin    46 taps, 120 trunk cells, 205 delay
       sinks on the nearest channel's outer span,      cells; routed repair stage +9.8 ps
       spine halves kept; islands after the            setup, +12.5 ps hold (flow mode); worst
       placement's repair                              clock slew 77.2 ps on the flow's
                                                       extraction, at a spine half's leaf
                                                       tree; one cell at 32.2 um from an
                                                       island, a port buffer that
                                                       legalization moved 23 um from over a
                                                       partition
b2     b with the cells legalized before the islands   routed repair stage -3.3 ps on
                                                       ``st_data[180]`` (flow mode): the
                                                       spine halves left the store head
                                                       registers and the budget reference on
                                                       different taps, with 19.6 ps of
                                                       pessimism credit against 45.7 ps in run
                                                       trf 28
c      b2 with one spine tap a band again              42 taps, 117 trunk cells; sign-off's
                                                       timing -13.7 ps setup at SS on
                                                       ``st_ready`` to
                                                       ``u_st_return.head_word[348]`` (routed
                                                       repair stage +2.6 ps), +14.0 ps hold;
                                                       clock slew 72.5 ps at SS on sign-off's
                                                       extraction
d      c with the flow's budget for ``st_ready``       sign-off's timing +13.2 ps setup at SS,
       20 ps tighter                                   +12.1 ps hold at FF; flat timing
                                                       +22.31 ps and +12.09 ps; clock slew
                                                       71.5 ps at SS; spare reach 31.1 um
=====  ==============================================  ========================================

Builds c and d were timed by sign-off's timing group alone
(``signoff run signoff/trf.toml --only slack``, each in a folder of its
own), with the project's clock slew check on that run's extraction and
flat timing on build d against run trf 28's partition sign-off. Build d
is the layout that the release run rebuilt.

3 Release run
=============

Commit 5f6a820 was cloned into an empty folder beside the locked limits,
with an empty ``build/``, and ``make signoff SIGNOFF_ARGS=--record`` was
run on 8 threads. The new layout of the top moved the figures of A0, B0
and B1, so the release run wrote the records of ``runs/signoff.csv``
rather than comparing with earlier ones; the records committed are that
run's. It ended::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS trf: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record
    SIGNOFF PASS trf_b0: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    b0-checks: 8 passed, 0 failed
    SIGNOFF PASS trf_b1: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    b1-checks: 8 passed, 0 failed
    workload_seeds a0: PASS, 30 seeds, lowest 3.381, highest 3.467, mean
    3.439, 29 at 3.4 or more
    workload_seeds b0: PASS, 30 seeds, lowest 3.381, highest 3.472, mean
    3.439, 29 at 3.4 or more
    workload_seeds b1: PASS, 30 seeds, lowest 3.381, highest 3.472, mean
    3.438, 29 at 3.4 or more
    signoff: 15 passed, 0 failed

The whole run took 228 minutes. Lock compared the locked limits on
every level. The final DEFs' MD5 sums begin 9d7e6b9dcdaf (partition, the
same as runs bank 13, trf 27 and trf 28), bf1e22729564 (A0),
e98c120e7a9e (B0) and d0acc52cb36f (B1). The same layouts built in the
project's own build folder (build d) gave the same four sums. The
continuous integration set ran on commit 5f6a820 beside the release
run's first hour (24 passed, 0 failed).

4 Figures
=========

Sign-off's figures of the three revisions are given below with release
1.4's (run trf 28).

=================================  ==================  ==================  ==================
Figure                             A0 (release 1.4)    B0 (release 1.4)    B1 (release 1.4)
=================================  ==================  ==================  ==================
verdict, checks passed             PASS, 29 (29)       PASS, 30 (30)       PASS, 30 (30)
power at SS on the workload        184.6 mW (186.1)    184.6 mW (186.1)    184.6 mW (186.1)
setup at SS                        +13.2 ps (+8.4)     +13.2 ps (+8.2)     +13.2 ps (+8.2)
hold at FF                         +12.1 ps (+14.3)    +12.1 ps (+14.3)    +12.1 ps (+14.3)
shift setup at SS, on ``scan_en``  +5,647.8 ps         +5,647.1 ps         +5,647.1 ps
                                   (+4,972.0)          (+4,971.9)          (+4,971.9)
port register skew                 25.8 ps (33.2)      25.8 ps (33.2)      25.8 ps (33.2)
IR drop, top share                 0.47% (0.68%)       0.47% (0.68%)       0.47% (0.68%)
flat timing, setup SS, hold        +22.31, +12.09 ps   +22.65, +12.09 ps   +22.65, +12.09 ps
                                   (+15.2, +13.7)      (+14.2, +12.8)      (+14.2, +12.8)
clock slew, own check at SS        71.5 ps (133.0)     71.5 ps (133.0)     71.5 ps (133.0)
spare reach, own check             31.1 um (91.7)      same base           same base
placed cells of the top            83,954 (84,474)     83,978 (84,500)     83,978 (84,500)
cells added, removed, resized,     --                  28, 4, 2, 0         0, 0, 0, 0
moved                                                  (31, 5, 5, 0)       (0, 0, 0, 0)
longest scan chain                 940 (939)           943 (942)           943 (942)
=================================  ==================  ==================  ==================

Flat timing's hold is the worse of SS and FF. The top's own clock slew
check reads 62.8 ps at TT and 59.4 ps at FF on all three, in both modes,
at the input of a leaf buffer of the band 0 spine tap's tree; its worst
at SS in release 1.4 was a result port gate clone's clock pin.

The partition (run bank 13's layout, rebuilt bit for bit) read +62.9 ps
of setup at SS and +17.8 ps of hold at FF in func, and the paths from
``scan_en`` in its shift mode +7,570.4 ps of setup and +24.9 ps of hold
at SS and +7,745.7 ps and +18.8 ps at FF. A0's top sign-off reads
+5,647.8 ps of setup at SS and +6,803.1 ps at FF in shift, both on paths
from ``scan_en`` to a spare flop's scan enable. Its worst shift hold
paths do not start at ``scan_en``, so that pin's hold lies above the
mode's worst, +25.3 ps at SS and +12.1 ps at FF. Flat timing reads the
paths from ``scan_en`` to all 42,876 scan enables and test enables at
+5,657.81 ps of setup and +112.86 ps of hold at SS and +6,802.09 ps and
+48.14 ps at FF (project checks, section 4.3).

The logic cells of all levels other than spares and revision ties number
212,074 (``make cell-classes``; release 1.4 212,993), with 5,880 spares
and 16 revision ties: 17 islands of 21 cells in each partition copy and
144 in the top (72 on the grid, 66 for reach, 6 among the registers of
the arbiter, the register block and the AXI4-Lite slave). The SLVT share
is 3.4% of each top and 6.6% of all levels. The top's clock distribution
holds 117 trunk and chain cells and 42 band and channel taps (150 and 28
in release 1.4); its tree stage lined the taps up on a target of 505.2 ps
at SS with 177 delay cells (508.3 ps and 76), and the routed repair stage
added 11 and took out 2.

B0's ECO moved the loads of ID bits 0 and 1 to their other tie cells,
added 3 flops and their logic (25 patch cells), removed 4 cells left
without a load, and used no spare; sign-off counts 28 added, 4 removed, 2
resized and 0 moved. B1's ECO used ``spare_i138_oai210`` and
``spare_i138_oa210`` of island 138, 4.6 um from the store wait count's
flops, moved ID bit 0 to its high tie, proved the D functions of the 330
registers that read bit 2 equal to B1's synthesis, and changed 10 nets,
the 8 whose pins changed and 2 new ones, none of them a neighbour, on M1
to M4 and V1 to V3 (integration notes, section 11.4). The paths through the spares keep +123.1 and +201.8 ps of
setup at SS and +102.3 and +82.4 ps of hold at FF on the ECO's
extraction. The picture of the changed area is
``doc/images/trf_b1_patch.png``.

5 Hand-off views
================

``make handoff`` built the views of A0, B0 and B1 from the same layouts
in the project's build folder, each summary passing: mean register
arrival of ``clk`` 482.8, 348.0 and 271.3 ps at SS, TT and FF in all
three, of ``aclk`` 475.5, 343.3 and 266.9 ps, and minimum period of
``clk`` at SS 983.9 ps.
