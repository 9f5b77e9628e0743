.. ==========================================================================
.. trf_22_release.rst      release 1.1, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run trf 22: release 1.1 from a clean checkout
=============================================

Commit 7d100d0 was cloned into an empty folder beside the locked limits,
with an empty ``build/``, and ``make signoff`` was run without
``--record``, so that every sign-off run compared its figures with the
rows of ``runs/signoff.csv`` recorded in runs trf 21 and trf B0 03. It
built the partition to GDS and its timing views, A0's top to GDS, B0 by
its ECO on A0's top, ran a whole sign-off of ``trf_bank``, ``trf`` and
``trf_b0``, every check of the project's own on both revisions and the
workload over seeds 1 to 30. It ended::

    SIGNOFF PASS trf_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS trf: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults
    SIGNOFF PASS trf_b0: 31 passed; not applicable: antenna, rebuilt,
    faults
    b0-checks: 8 passed, 0 failed
    workload_seeds a0: PASS, 30 seeds, lowest 3.381, highest 3.467, mean
    3.439, 29 at 3.4 or more
    workload_seeds b0: PASS, 30 seeds, lowest 3.381, highest 3.472, mean
    3.439, 29 at 3.4 or more
    signoff: 12 passed, 0 failed

The whole run took 102 minutes, with the top flow at 8 threads. The clone
stood beside the locked limits, so ``lock`` compared them on every level
(3 of 3 items on the partition and A0, 2 of 2 on B0), and ``record``
passed on all three (17 figures each). The clone's ``runs/signoff.csv``
was left unchanged.

The final DEFs of the partition, A0's top and B0's top have the same MD5
sums as those of the project's build (run bank 10, run trf 21 and run trf
B0 03): d9275af9265a, 15b2137da964 and 7a770c4426cc (first 12 digits).

1 Steps
=======

======================  =================================================
Step                    Result
======================  =================================================
signoff-bank            SIGNOFF PASS, 29 passed
signoff-trf             SIGNOFF PASS, 30 passed
checks-final            6 passed: scan shift of both levels (8 chains,
                        3,274 flops; 81 chains, 41,244 flops, longest
                        931), four-state reset of both levels on RTL and
                        netlist
flat-timing             pass
bank-clock-slew         pass
trf-clock-slew          pass at SS, TT and FF, both modes
slvt-share              pass
floorplan-final         pass on both levels
pin-order-check         pass, 2,398 pins, largest offset shift 0.000 um
signoff-b0              SIGNOFF PASS, 31 passed
b0-checks               8 passed
workload-seeds          pass: mean 3.439 on A0 and on B0
======================  =================================================

The mutant checks drew the same samples as runs trf 21 and trf B0 03: 18
of 20 control mutants caught in the partition, 17 of 20 in A0's top and 15
of 20 in B0's, with the survivors listed in the verification plan
(section 6). The checks beside the locked bench (``make bench-extra``,
``bench-extra-mutants``, ``b0-priority-check``) are not part of ``make
signoff``; they run in CI.
