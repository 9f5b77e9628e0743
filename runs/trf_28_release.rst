.. ==========================================================================
.. trf_28_release.rst      release 1.4, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run trf 28: release 1.4 from a clean checkout
=============================================

Release 1.4 mends two faults of the register block and one of the
constraints of both levels, in A0's RTL and therefore in B0 and B1, whose
patches do not touch the lines concerned. Its release run built the
partition, A0's top, B0 by its ECO on A0 and B1 by its metal-only ECO on
B0, all from commit b02869e, and signed off all four configurations.

1 Causes and changes
====================

An ERR_STATUS clear performed in cycle P acted at edge P+1, at the same
edge as the events captured in cycle P, which carry the events of cycle
P-1. A clear therefore reached ERR_STATUS one cycle after it was performed
while an event took two, and an event of cycle P-1 was cleared at the
edge at which it would first have set its bit. ``sts_error`` never rose for
it, and ERR_STATUS read 0 while UNCORRECTABLE_COUNT had counted the row.
ERR_LOG's load and OVERFLOW's term on UNCORRECTABLE shared that timing.
The register block now holds the clear for one cycle and applies it ahead
of the events captured with it (``clear_held`` in ``rtl/trf_regs.v``).

LD_ROWS and RES_ROWS added a pulse that the write ports register at the
row's issue and that the register block registered again, so a LOAD or
RESULT row issued in cycle t showed from t+3, and a row issued in the
cycle before a PERF_CLEAR's perform cycle survived the clear. The counters
now add the write ports' pulses directly.

The shift mode of both levels held ``scan_en`` at 1 by case analysis, and
the functional mode at 0, so no sign-off mode timed ``scan_en`` into the
scan enables or the clock gates' test enables. The shift mode now leaves
it free.

The reference model already ordered clears ahead of the events of their
cycle and counted LOAD and RESULT rows at their issue, and B0's and B1's
patches change only the ID line of ``rtl/trf_regs.v``, so neither needed
a change. The bench's cases ``test=status_order`` and
``test=counter_order`` beside the locked bench fail on the two old
register blocks (``make bench-extra-order-cases``) and pass on A0, B0 and
B1 (verification plan, section 6.2)::

    bench_extra cases/status_clear_early/status_order: FAIL, BENCH FAIL
    status_order: cycle 736: sts_error low two cycles after the poisoned
    row's return in cycle 734, with a clear of 0x1 performed in cycle 734
    bench_extra cases/load_rows_late/counter_order: FAIL, BENCH FAIL
    counter_order, rows and beats in P-1: LD_ROWS reads 1 and ST_ROWS 0
    after a LOAD row and a STORE beat in one cycle

2 Release run
=============

Commit b02869e was cloned into an empty folder beside the locked limits,
with an empty ``build/``, and ``make signoff SIGNOFF_ARGS=--record`` was
run on 8 threads. The register block and the constraints changed every
top layout, so the release run wrote the records of ``runs/signoff.csv``
rather than comparing with earlier ones; the records committed are that
run's. It ended::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS trf: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record
    SIGNOFF PASS trf_b0: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    b0-checks: 7 passed, 1 failed (b0-clock-slew)
    SIGNOFF PASS trf_b1: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    b1-checks: 7 passed, 1 failed (b1-clock-slew)
    workload_seeds a0: PASS, 30 seeds, lowest 3.381, highest 3.467, mean
    3.439, 29 at 3.4 or more
    workload_seeds b0: PASS, 30 seeds, lowest 3.381, highest 3.472, mean
    3.439, 29 at 3.4 or more
    workload_seeds b1: PASS, 30 seeds, lowest 3.381, highest 3.472, mean
    3.438, 29 at 3.4 or more
    signoff: 11 passed, 4 failed (trf-clock-slew spare-reach b0-checks
    b1-checks)

The whole run took 232 minutes. Lock compared the locked limits on
every level. The final DEFs' MD5 sums begin 9d7e6b9dcdaf (partition, the
same as runs bank 13 and trf 27, since the partition's flow mode is
unchanged), 9acd6915a97a (A0), 1c82ca7d96d3 (B0) and e7c6f5ebd5ae (B1).
The same layouts built in the project's own build folder gave the same
four sums.

The two failed steps are the project's own clock slew check on the top of
each revision (``trf-clock-slew``, and within ``b0-checks`` and
``b1-checks``), at 133.0 ps at SS on the clock pin of one result port gate
clone against 85 ps (section 4), and the spare reach check on the top
(``spare-reach``), 1,166 of 81,833 cells beyond 32 um, up to 91.7 um.
Both stand in ``signoff/pending``. The run took longer than release
1.3's 126 minutes because the sign-off timing group of A0, the
continuous integration set and the hand-off views ran beside it on the
same machine.

3 Figures
=========

Sign-off's figures of the three revisions are given below with release
1.3's (run trf 27).

=================================  ==================  ==================  ==================
Figure                             A0 (release 1.3)    B0 (release 1.3)    B1 (release 1.3)
=================================  ==================  ==================  ==================
verdict, checks passed             PASS, 29 (29)       PASS, 30 (30)       PASS, 30 (30)
power at SS on the workload        186.1 mW (185.4)    186.1 mW (185.4)    186.1 mW (185.4)
setup at SS                        +8.4 ps (+14.3)     +8.2 ps (+12.4)     +8.2 ps (+12.4)
hold at FF                         +14.3 ps (+13.9)    +14.3 ps (+13.2)    +14.3 ps (+13.2)
shift setup at SS, on ``scan_en``  +4,972.0 ps         +4,971.9 ps         +4,971.9 ps
port register skew                 33.2 ps (33.0)      33.2 ps (33.0)      33.2 ps (33.0)
IR drop, top share                 0.68% (0.69%)       0.68% (0.69%)       0.68% (0.69%)
flat timing, setup SS, hold        +15.2, +13.7 ps     +14.2, +12.8 ps     +14.2 ps, +12.8 ps
placed cells of the top            84,474 (84,219)     84,500 (84,239)     84,500 (84,239)
cells added, removed, moved        --                  31, 5, 0            0, 0, 0
longest scan chain                 939 (939)           942 (942)           942 (942)
=================================  ==================  ==================  ==================

Flat timing's hold is the worse of SS and FF. In release 1.3 the shift
mode held ``scan_en`` at 1 and timed no path from it.

The partition (run bank 13's layout, rebuilt bit for bit) read +62.9 ps
of setup at SS and +17.8 ps of hold at FF in func. In its shift mode the
paths from ``scan_en`` read +7,570.4 ps of setup and +24.9 ps of hold at
SS and +7,745.7 ps and +18.8 ps at FF (sign-off's path reports). A0's
top sign-off reads +4,972.0 ps of setup at SS and +6,500.9 ps at FF in
shift, both on paths from ``scan_en``. Its worst shift hold paths do not
start at ``scan_en``, so that pin's hold lies above the mode's worst,
+20.6 ps at SS and +14.3 ps at FF. Flat timing reads the paths from
``scan_en`` to all 42,855 scan enables and test enables at +4,980.15 ps
of setup and +223.27 ps of hold at SS and +6,498.69 ps and +111.60 ps at
FF (project checks, section 4.3).

The logic cells of all levels other than spares and revision ties number
212,993 (``make cell-classes``; release 1.3 212,675), with 5,481 spares
and 16 revision ties: 17 islands of 21 cells in each partition copy and
125 in the top (72 on the grid, 47 for reach, 6 among the registers of
the arbiter, the register block and the AXI4-Lite slave). The SLVT share
is 4.1% of each top and 6.8% of all levels.

B0's ECO moved the loads of ID bits 0 and 1 to their other tie cells,
added 3 flops and their logic (27 patch cells), removed 5 cells left
without a load, and used no spare; its repair then added 4 buffers and
resized 5 of A0's cells, which sign-off counts as 31 added, 5 removed, 5
resized and 0 moved. B1's ECO used ``spare_i119_oai210`` and
``spare_i119_oa210`` of island 119, 0.3 um from the store wait count's
flops, moved ID bit 0 to its high tie, proved the D functions of the 330
registers that read bit 2 equal to B1's synthesis, and changed 11 nets,
one of them a neighbour that the router moved, on M1 to M5 and V1 to V4
(integration notes, section 11.4). The paths through the spares keep
+187.6 and +258.6 ps of setup at SS and +117.0 and +89.8 ps of hold at FF
on the ECO's extraction. The picture of the changed area is
``doc/images/trf_b1_patch.png``.

4 Clock slew
============

The project's clock slew check reads 133.0 ps at SS on the clock pin of
``u_res_port.u_bus_gate.u_icg_clone_61`` and 101.0 ps on the input of
``clk_trunk_east_2_3_run_3``, against 85 ps, on all three tops (release
1.3: 87.9 ps on that trunk input). The gate clone is driven by the tap
``clk_tap_band_2_east_0`` (BUFx12f), which the routed repair stage left
with one delay cell fewer (34.1 ps after the target on the flow's
extraction). The tap stands at (324.6, 218.4) um, the clone 62 um away at
(345.0, 260.3) um and a leaf buffer 50 um away, and their net carries
209.6 um of routed wire; the tap's output reads 52.2 ps. The trunk run
from ``clk_trunk_east_2_3_run_2`` at (399.1, 180.4) um carries 130.0 um
of routed wire to its next repeater. The release run was not made again
for either, and both stand in ``signoff/pending``.

5 Hand-off views
================

``make handoff`` built the views of A0, B0 and B1 from the same layouts
in the project's build folder, each summary passing: mean register
arrival of ``clk`` 502.8, 361.2 and 280.8 ps at SS, TT and FF in all
three, and minimum period at SS 960.1 ps. The shift mode's constraints
leave ``scan_en`` free.
