.. ==========================================================================
.. trf_b0_02_signoff.rst   B0's recorded sign-off and its own checks
.. ==========================================================================

==============================================
Run trf B0 02: B0's sign-off and own checks
==============================================

``signoff run signoff/trf_b0.toml --record`` was run in the project's
folder on the layout of run trf B0 01 (commit 846bf41, B0's ECO on run trf
18's layout). It passed every check and wrote B0's 15 figures to
``runs/signoff.csv``. Its one failure was the pending row
``trf_b0:record``, under which nothing failed any more::

    PASS  frozen       4 of 4 items passed, 464 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row trf_b0:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trf_b0 (not signed off): 30 passed; failed: record;
    not applicable: antenna, rebuilt, faults

The row was removed and the figures committed (commit 60b3468). A run
compares against them once there is a recorded row, and the release run
(run trf 20) is the first to do so.

1 Sign-off figures
==================

=================================  ====================  ====================
Figure                             A0 (run trf 19)       B0 (run trf B0 02)
=================================  ====================  ====================
setup WNS, func, SS                +16.4 ps              +16.3 ps
setup WNS, func, TT and FF         +135.1, +198.9 ps     +135.1, +198.3 ps
hold WNS, func, SS, TT and FF      +33.6, +21.3,         +33.6, +21.3,
                                   +13.5 ps              +13.5 ps
setup WNS, shift, SS               +7,262.7 ps           +7,262.8 ps
port register skew                 28.0 ps               28.0 ps
mean clock latency                 492.0 ps              492.2 ps
static drop                        0.45%                 0.45% (2.86 mV)
power, workload at SS              219.5 mW              219.5 mW
synthesized cells                  41,827                41,798
placed cells of the top            81,793                81,830
frozen: ports, pins, pin order,    --                    0 changes each
outline
cells added, removed, moved        --                    65, 28, 0 (goals 150
                                                         and 2,815)
nets with changed routing          --                    240
=================================  ====================  ====================

The worst setup path at SS is the same as A0's, ``st_ready`` to
``u_control.u_status.busy``, and the worst hold path at FF runs from
``u_regs.res_taken`` to the scan input of ``u_regs.bank_wait_count[0]``.
Both lie outside the patch.

2 Own checks
============

The project's own checks were run on B0's final layout with this run's
parasitics (make targets of ``tools/trf_b0.mk``).

================================  =========================================
Check                             Result
================================  =========================================
scan shift (``trf-b0-scan``)      pass, 81 chains, 40,732 flops (run trf B0
                                  01)
four-state reset, RTL and         pass, 20 control bits, cycles 1 to 277,
synthesis                         on each
flat timing (``b0-flat-timing``)  pass: setup +21.72 ps at SS, hold +10.09
                                  ps at FF, port register skew 32.2 ps,
                                  partitions -15.6 to +0.6 ps from the
                                  port registers at SS
clock slew (``b0-clock-slew``)    pass: 74.5 ps at SS, 68.4 ps at TT, 66.2
                                  ps at FF, both modes, 19,963 pins
SLVT share                        3.6% of the top, 3.0% of all levels
floorplan rules                   pass: 2,398 pins on their edges, no wire
                                  above M7, 2,545 reserved M7 tracks,
                                  14,540 flops in 17 chains of 103 to 902
pin order                         pass, 2,398 pins, largest offset shift
                                  0.000 um
================================  =========================================

3 Hand-off views
================

``make handoff HANDOFF_REVISION=B0 HANDOFF_LAYOUT=build/trf_b0`` wrote
B0's views into ``build/handoff/B0``; its summary passed. Mean register
arrival of ``clk``: 475.4 ps at SS, 343.3 ps at TT, 268.0 ps at FF (A0:
475.3, 343.2, 268.0). The model's minimum period of ``clk`` at SS is
930.6 ps (A0: 928.6 ps).
