.. ==========================================================================
.. trf_20_release.rst      release 1.0, make signoff from a clean checkout
.. ==========================================================================

=====================================================
Run trf 20: release 1.0 from a clean checkout
=====================================================

Commit b5845c3 was cloned into an empty folder with an empty ``build/``,
and ``make signoff`` was run, without ``--record``, so that every sign-off
run compared its figures with the rows of ``runs/signoff.csv``. It built
the partition to GDS and its timing views, A0's top to GDS, B0 by its ECO
on A0's top, ran a whole sign-off of ``trf_bank``, ``trf`` and
``trf_b0``, and every check of the project's own on both revisions. It
ended::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS trf: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults
    SIGNOFF PASS trf_b0: 30 passed; not applicable: lock, antenna, rebuilt,
    faults
    b0-checks: 8 passed, 0 failed
    workload_seeds a0: FAIL, mean 3.388 below 3.4: 30 seeds, lowest 3.318,
    highest 3.428, mean 3.388, 11 at 3.4 or more
    workload_seeds b0: FAIL, mean 3.388 below 3.4: 30 seeds, lowest 3.318,
    highest 3.428, mean 3.388, 11 at 3.4 or more
    signoff: 11 passed, 1 failed (workload-seeds)

The whole run took 122 minutes on 8 threads. The clone has no locked
limits beside it, so ``lock`` had nothing to compare there; in the
project's folder it passes. ``record`` passed on all three levels (17
figures each compared with the recorded rows), and the clone's
``runs/signoff.csv`` was left unchanged.

The final DEFs of the partition, A0's top and B0's top have the same MD5
sums as those of the project's build (run bank 10, run trf 18 and run trf
B0 01): d9275af9265a, 814f0b921179 and bb83e3a06bfc (first 12 digits).

A first release run, on commit 60b3468, was stopped by hand after the
partition's sign-off had passed (28 passed, record compared), since the
bench gained a case in test=order (commit b5845c3). It gave no other
result.

1 Steps
=======

======================  =================================================
Step                    Result
======================  =================================================
signoff-bank            SIGNOFF PASS, 28 passed
signoff-trf             SIGNOFF PASS, 29 passed
checks-final            6 passed: scan shift of both levels (8 chains,
                        3,274 flops; 81 chains, 40,729 flops), four-state
                        reset of both levels on RTL and netlist
flat-timing             pass: setup +22.77 ps at SS, hold +10.09 ps at FF
bank-clock-slew         pass
trf-clock-slew          pass at SS, TT and FF, both modes
slvt-share              pass: 2.7%, 3.6% and 3.0% of all levels
floorplan-final         pass on both levels
pin-order-check         pass, 2,398 pins, largest offset shift 0.000 um
signoff-b0              SIGNOFF PASS, 30 passed
b0-checks               8 passed: scan shift (81 chains, 40,732 flops,
                        longest 902), reset on B0's RTL and netlist, flat
                        timing (+21.72 ps SS, +10.09 ps FF), clock slew,
                        SLVT 3.6% and 3.0%, floorplan, pin order
workload-seeds          FAIL: mean 3.388 against 3.4 on A0 and B0
======================  =================================================

The only failure is the workload target as the design plan (section 7)
judges it, which is open in ``signoff/pending``. The mutant checks drew
two survivors in the partition (``in_range`` of the low half's correction,
``rd_corrected`` out of reset) and two in each top (``init_write`` of
bank 6, the occupancy reset of bank 7), all four in the verification
plan's table.
