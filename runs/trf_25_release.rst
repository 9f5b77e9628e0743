.. ==========================================================================
.. trf_25_release.rst      release 1.2, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run trf 25: release 1.2 from a clean checkout
=============================================

Commit 3a86b00 was cloned into an empty folder beside the locked limits,
with an empty ``build/``, and ``make signoff`` was run without
``--record``, so that every sign-off run compared its figures with the
rows of ``runs/signoff.csv`` recorded in runs bank 11, trf 24 and trf B0
04. It built the partition to GDS and its timing views, A0's top to GDS,
B0 by its ECO on A0's top, ran a whole sign-off of ``trf_bank``, ``trf``
and ``trf_b0``, every check of the project's own on both revisions and
the workload over seeds 1 to 30. It ended::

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

The whole run took 111 minutes, with both flows at 8 threads. The clone
stood beside the locked limits, so ``lock`` compared them on every level
(3 of 3 items on the partition and A0, 2 of 2 on B0), and ``record``
passed on all three (17 figures each). The clone's ``runs/signoff.csv``
was left unchanged.

The final DEFs of the partition, A0's top and B0's top have the same MD5
sums as those of the project's build (runs bank 11, trf 24 and trf B0
04): 24daf82fcf78, 0ba25091fa42 and ba3c9c4c109f (first 12 digits).

1 Figures
=========

The main figures of the three sign-offs are given below with those of
release 1.1 (run trf 22).

=================================  ==================  ==================
Figure                             Release 1.1         Release 1.2
=================================  ==================  ==================
power at SS, A0 and B0             218.40, 218.42 mW   181.67, 181.69 mW
partition power at SS              20.60 mW            15.97 mW
setup at SS, partition             +31.8 ps            +62.0 ps
setup at SS, A0 and B0             +6.3, +4.1 ps       +14.6, +17.6 ps
hold at FF, partition              +10.1 ps            +14.5 ps
hold at FF, A0 and B0              +13.9, +12.4 ps     +13.4, +13.4 ps
logic cells of all levels          217,670             213,243
=================================  ==================  ==================

The extra bench of each configuration (``tb_extra``, test=readers) is
counted by the coverage and mutant checks of these runs, which are not
run with ``--release``. The mutant checks caught every mutant drawn in
all logic on every level, and by the locked bench alone 18 of 20 control
mutants in the partition, 17 of 20 on A0's top and 15 on B0's, with the survivors of the verification
plan (section 6). The survivors' proofs, the checks beside the locked
bench and the trace targets are not part of ``make signoff``.
