.. ==========================================================================
.. trf_27_release.rst      release 1.3, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run trf 27: release 1.3 from a clean checkout
=============================================

Release 1.3 puts spare islands and revision ties into the base of A0 and
B0 and makes B1 from B0 by metal and vias alone. Its release run built
the partition of run bank 13, A0's top, B0 by its ECO on A0 and B1 by its
metal-only ECO on B0, all from commit e1f4535, and signed off all four
configurations. Before it, the top was built in trial folders of its own
to judge the changes that led to that commit.

1 Trial builds
==============

Each trial is ``make trf-final`` on 8 threads in a folder of its own.
Flat timing of a trial ran ``make flat-timing`` on the flow's final
netlist and extraction in place of sign-off's (the flow's extraction read
the partition's clock slew within 0.2 ps of sign-off's, run bank 13);
the reach is ``make spare-reach``'s on the final DEF. Sign-off timing is
``signoff run signoff/trf.toml --only timing``. Setup is at SS and hold
at FF, in ps.

=====  ===============================  =======  ========  =========  ========
Trial  Partition, changes               Flow     Sign-off  Flat       Reach
                                        setup,   setup,    setup,     worst
                                        hold     hold      hold
=====  ===============================  =======  ========  =========  ========
1      bank 13 attempt 3 (tree          +17.6,   +6.6,     +15.8,     108.3 um
       buffers sized after the tree),   +12.9    +12.6     +12.9
       no SLVT swap
2      as 1, store outputs repaired     -6.5 in  --        +14.3,     --
       to 580 ps                        flow               +14.0
                                        mode
3      as 1, reach islands on the       +9.5,    --        --         29.9 um
       2 um lattice                     +13.0
4      bank 13, no SLVT swap            +4.0,    --        --         --
                                        +14.1
5      bank 13, store outputs to        +11.6,   +13.0,    +17.6,     102.7 um
       580 ps (commit 9ec740b)          +14.0    +13.0     +14.0
6      as 5, reach islands on the       +4.4,    +16.9,    +1.5,      30.2 um
       2 um lattice                     +12.4    +12.3     +12.4
7      as 5, port registers judged at   +11.6,   --        --         --
       SS and FF, midway between        +14.0
       early and late, trim 20 ps
8      as 7, taps after the target      +11.5,   +14.3,    +17.4,     102.7 um
       lose delay cells (commit         +14.0    +13.9     +13.9
       e1f4535, the release)
9      as 8, trunk segment 90 um        +11.4,   --        --         --
                                        +14.4
=====  ===============================  =======  ========  =========  ========

Trial 8's flat timing and sign-off figures are the release run's own.
Trial 1's sign-off timing comes from a first release run, which was
stopped when its partition failed sign-off's slew limit (run bank 13,
attempt 3). Trial 4 is a second release run, stopped after its top's
routed repair stage found ``st_data[259]`` at -24.8 ps before repair and
left +4.0 ps after it. Trial 5 is the layout of a third release run, stopped when sign-off's
timing group of the same layout, run beside it, failed the port register
skew: 55.7 ps at SS on ``u_res_port.g_slot[0].beat[218]``, the only
register on a gate clone at the end of the east channel trunk run behind
``clk_tap_band_2_east_3``, which the flow's extraction read at +28.7 ps.
Sign-off read that trunk run 29 ps slower (the runs' buffers at 69.7 and
74.4 ps against 60.6 and 61.0 ps). Trial 7 judged the port registers at
SS as well, but that register had no clone of its gate within reach.
Trial 8 takes delay cells out of taps whose registers lie more than half
a step after the target: four taps lost one each, the east tap's 26
registers moved from 29 ps after the target to 1.8 ps before it, and
sign-off read the port register skew at 25.8 ps at SS and 33.0 ps at FF.
Trial 9 set the trunk segment to 90 um against the top's clock slew
(section 2) and left the east run that fails it unchanged. Trial 6 met the reach and read the
best sign-off setup, but flat timing read +1.5 ps on ``tile_valid`` into
``u_control.u_input.op_bytes[3]``, where the top's own sign-off reads
+16.9 ps: the flat session's reference register lies on another trunk
branch, as for the store outputs (top-level flow, section 5.1).

2 Release run
=============

Commit e1f4535 was cloned into an empty folder beside the locked limits,
with an empty ``build/``, and ``make signoff SIGNOFF_ARGS=--record`` was
run on 8 threads. The layouts had changed from every recorded run (the
partition's tree buffers, the top's store output budget, its tap delays
and its port register moves), so the release run wrote the records of
``runs/signoff.csv`` rather than comparing with earlier ones; the
records committed are that run's. It ended::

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

The whole run took 126 minutes. Lock compared the locked limits on
every level (3 of 3 items on the partition and A0, 2 of 2 on B0 and
B1). The final DEFs' MD5 sums begin 9d7e6b9dcdaf (partition, the same
as run bank 13), e87074333aa4 (A0), b7c5925de665 (B0) and 53aea8dff2d9
(B1). The same layouts built in the project's own build folder gave the
same sums for the partition and A0.

The two failed steps are the project's own clock slew check on the top of
each revision (``trf-clock-slew``, and within ``b0-checks`` and
``b1-checks``), at 87.9 ps at SS on the input of
``clk_trunk_east_2_3_run_3`` against 85 ps, and the spare reach check on
the top (``spare-reach``), 561 of 81,515 cells beyond 32 um, up to
102.7 um. Both stand in ``signoff/pending``.

3 Figures
=========

Sign-off's figures of the three revisions are given below with release
1.2's (run trf 25).

=================================  ==================  ==================  ==================
Figure                             A0 (release 1.2)    B0 (release 1.2)    B1
=================================  ==================  ==================  ==================
verdict, checks passed             PASS, 29 (29)       PASS, 30 (30)       PASS, 30 checks
power at SS on the workload        185.4 mW (181.7)    185.4 mW (181.7)    185.4 mW
setup at SS                        +14.3 ps (+14.6)    +12.4 ps (+17.6)    +12.4 ps at SS
hold at FF                         +13.9 ps (+13.4)    +13.2 ps (+13.4)    +14.7 ps at SS, +13.2 ps at FF
port register skew                 33.0 ps (18.5)      33.0 ps (18.5)      33.0 ps
IR drop, top share                 0.69% (0.36%)       0.69% (0.36%)       0.69%
flat timing, setup SS, hold FF     +17.4, +13.9 ps     +15.0, +13.9 ps     +15.0, +13.9 ps
placed cells of the top            84,219              84,239              84,239
cells added, removed, moved        --                  27, 7, 0            0, 0, 0
longest scan chain                 939 (931)           942 (934)           942
=================================  ==================  ==================  ==================

The partition (run bank 13's layout, rebuilt bit for bit) read +62.9 ps
of setup at SS, +17.8 ps of hold at FF, 16.02 mW and 0.30% of drop. The
logic cells of all levels other than spares and revision ties number
212,675 (``make cell-classes``; release 1.2 213,243), with 5,544 spares
and 16 revision ties: 17 islands of 21 cells in each partition copy and
128 in the top (72 on the grid, 50 for reach, 6 among the registers of
the arbiter, the register block and the AXI4-Lite slave). The SLVT share
is 3.5% of each top and 6.6% of all levels.

B0's ECO moved the loads of ID bits 0 and 1 to their other tie cells,
added 3 flops and their logic (27 cells), removed 7 cells left without a
load, and used no spare. B1's ECO used ``spare_i051_oai210`` and
``spare_i051_oa210`` of island 51, 1.5 um from the store wait count's
flops, moved ID bit 0 to its high tie, proved the D functions of the 330
registers that read bit 2 equal to B1's synthesis, and changed 10 nets
on M1 to M4 and V1 to V3 (integration notes, section 11.4); the paths
through the spares keep +142.4 and +153.5 ps of setup at SS and +99.7
and +97.1 ps of hold at FF on the ECO's extraction. The picture of the
changed area is ``doc/images/trf_b1_patch.png``.

4 Hand-off views
================

``make handoff`` built the views of A0, B0 and B1 from the release run's
layouts, each summary passing: mean register arrival of ``clk`` 503.7,
362.8 and 282.4 ps at SS, TT and FF in all three, minimum period at SS
955.3 ps for A0 and 960.8 ps for B0 and B1.
