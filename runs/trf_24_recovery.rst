.. ==========================================================================
.. trf_24_recovery.rst     A0's top on the recovered partition
.. ==========================================================================

======================================================
Run trf 24: A0's top on the partition of run bank 11
======================================================

A0's top was rebuilt by ``make trf-final`` on 8 threads on the views of
run bank 11 (gated SRAM clock, new write-request minimum), with its own
scan chains reordered by clock leaf after the tree (commit d1d595d), and
signed off with ``signoff run signoff/trf.toml --record``::

    SIGNOFF PASS trf: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

The partition's views changed, so synthesis ran again (42,906 cells
against 42,941). The routed repair stage went from -4.9 to +10.2 ps of
setup and from +3.6 to +13.6 ps of hold on its own extraction.

1 Figures
=========

The main figures of sign-off are given below with those of release 1.1
(run trf 21, as signed off in run trf 22).

=================================  ==================  ==================
Figure                             Release 1.1         Run trf 24
=================================  ==================  ==================
power at SS on the workload        218.40 mW           181.67 mW
of which the eight partitions      164.84 mW           127.77 mW
energy of the workload             461.1 nJ            383.6 nJ
setup at SS                        +6.3 ps             +14.6 ps
hold at FF, func and shift         +13.9 ps            +13.4 ps
port register skew                 30.6 ps             18.5 ps
register clock arrival, SS / FF    476.6 / 268.4 ps    511.8 / 288.2 ps
IR drop                            0.48%               0.36%
placed logic cells of the top      82,374              82,595
hold buffers of the top            3,854               2,026
logic cells of all levels          217,670             213,243
=================================  ==================  ==================

The worst setup path now starts at ``tile_valid`` and ends in the
operation input register (+14.6 ps), and the ``st_ready`` paths into the
store port register, the least margin of release 1.1, have more. The
top's hold buffers on scan inputs fell from 2,965 to about 1,000 with the
reorder, while its repair buffers rose from 33,799 to 35,385, most of them
placed at placement as before. The partition's insertion grew by 19.7 ps
at SS with the SRAMs' gate, and the top's taps followed it, so the mean
register arrival is 35 ps later at SS.

2 Own checks
============

Scan shift passes on both levels (81 chains in the top, longest 931, 8 in
the partition, longest 410), and the four-state reset check on RTL and
netlist. Clock slew is at most 69.6 ps at SS in the top and 73.9 ps in the
partition, against 85 ps. SLVT is 3.7% over all levels. The floorplan
rules and the pin order pass. The workload moves 3.439 rows a cycle in the
mean over seeds 1 to 30 on A0 and B0, as before. Flat timing is given in
the run of B0 (run trf B0 04) with its figures for A0.

3 Attempts on the top's repair buffers
======================================

The trace (run trf 23) found the top's repair buffers to be about five
times what its wires need at delay-optimal spacing, all but a few placed
during placement. Four attempts at that cause were judged at placement,
the first two on release 1.1's netlist and the others on netlists of the
new partition, and none was taken. Setup is the placement repair's own
figure at its end, on its own wire values:

=========================================  ====================  =========
Attempt                                    Repair buffers after  Setup at
                                           placement             placement
=========================================  ====================  =========
release 1.1's netlist and settings         33,761                +17.5 ps
placement's repair passes not kept         33,059                -21.4 ps
(kept below an overflow of 0 only)
placement estimate with the M4 to M7       44,772                +47.3 ps
wire values that the buses route on
this run's netlist and settings            34,008                +8.6 ps
no BUFx2 or BUFx3 among the repeaters      33,014                -18.1 ps
a lower price of area against period       34,038                -0.3 ps
=========================================  ====================  =========

Without the placer's own repair, the repair after placement found 7,234
slew violations and 9,011 long wires on the placement estimate and put in
25,708 buffers. The buffers are therefore set by the placement estimate's
slew and length rules, not by the placer, and they stay. The cell target
of 195,000 is missed (``signoff/pending``).
