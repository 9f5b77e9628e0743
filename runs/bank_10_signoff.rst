.. ==========================================================================
.. bank_10_signoff.rst      first whole sign-off run of the partition
.. ==========================================================================

===========================================
Run bank 10: whole sign-off of the partition
===========================================

The partition's layout of run bank 09 (WQ_DEPTH 2) was judged by a whole
``signoff run signoff/trf_bank.toml`` at commit c351871, first without and
then with ``--record``. The first run passed every check but ``record``,
which failed because ``runs/signoff.csv`` had no row for the partition::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trf_bank: run once with --record, and commit it

The second run wrote the figures and closed with::

    PASS  slack        36 of 36 items passed, 177 s
    PASS  gatesim      22 of 22 items passed, 610 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  mutants      2 of 2 items passed, 677 s
    SIGNOFF PASS trf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are given below.

=====================  ==============
Figure                 Value
=====================  ==============
setup slack            +31.8 ps
hold slack             +10.1 ps
power (workload)       20.6 mW
synthesized cells      11,645
cell area              2,648 um2
core area              11,187 um2
wire length            266,715 um
=====================  ==============

The DRC deck ran on 36 of the die's 128 windows, as sign-off draws them,
and 30,172 markers in eleven rules that stock blocks also break were not
judged. The SRAMs are black boxes with typical views only, so paths
through them and their power are estimates. The equivalence and RTL
checks compare the functional mode with ``scan_en`` low, and 36 of 10,924
compare points rest on random cycles.

The bench then gained the ECC sweeps of the verification document, and a
third whole run at commit 4408d0a, on the same layout, compared its
figures with the record and closed with::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
