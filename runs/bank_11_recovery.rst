.. ==========================================================================
.. bank_11_recovery.rst    partition with gated SRAM clock and new budgets
.. ==========================================================================

=============================================================
Run bank 11: gated SRAM clock, chains by leaf, write minimum
=============================================================

Three changes from the trace of run trf 23 were built into the partition
together: the SRAMs' clock gate (commit a7e247d), the scan chains
reordered by clock leaf once the tree is built (commit d1d595d), and a
minimum input delay of 15 ps on the write request (commits 4a69b00,
13e5caf and e9e6a2c). ``make bank-final bank-views`` rebuilt it from
synthesis on 8 threads, and ``signoff run signoff/trf_bank.toml --record``
signed it off::

    SIGNOFF PASS trf_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

A first sign-off of the same layout failed only hold in the shift mode at
FF, by 0.4 ps on ``req_wr_data[495]`` into ``in_wr_data[495]``, because the
shift mode still gave the write request 0 ps and ``scan_en`` does not stop
the hold check at a flop's D pin. The shift mode now keeps the write
request's 15 ps, and the layout came out the same (DEF checksum 24daf82).

1 Layout
========

The chain reorder moved 3,164 of 3,274 flops in their chains, which now
visit 22 to 56 leaves each. The figures of the flow and of sign-off are
given below with those of release 1.1 (run bank 10, as signed off in run
trf 22).

=================================  ==================  ==================
Figure                             Release 1.1         Run bank 11
=================================  ==================  ==================
placed logic cells                 16,912              16,331
hold buffers                       2,418               1,872
repair buffers                     2,695               2,656
setup at SS, sign-off              +31.8 ps            +62.0 ps
hold at FF, sign-off               +10.1 ps            +14.5 ps
power at SS on the workload        20.60 mW            15.97 mW
of which SRAMs, Liberty and fixed  17.42 mW            12.82 mW
register clock arrival, SS / FF    219.4 / 113.9 ps    239.1 / 125.5 ps
IR drop                            0.55%               0.30%
clock skew, port skew              36.8 ps, 18.2 ps    34.8 ps, 14.5 ps
=================================  ==================  ==================

The hold buffers now end mostly on the input registers of the write row
(563, behind their clock gate), on ``forward_data`` (677, from the queue's
gated registers) and on the SRAMs' inputs (237). Scan inputs take 169.
The SRAMs' clock gate sits on a leaf of the ungated tree, and at SS the
SRAMs are clocked within 0.6 ps of the registers' mean arrival.

2 Trials
========

Three trials were judged at global route or the final report and not
taken. With the scan reorder and the SRAM gate alone (4 threads), the
hold buffers fell to 2,136. A tree built with a skew limit of 10 ps had
5.4 ps of skew but 35 ps more insertion at SS, and more hold buffers
(1,564 against 1,435 in the same trial). Hold repaired only on the routed
layout, with the router's own repair left to slew and setup, gave 1,754
hold buffers against 1,872 and only +4.1 ps of setup in the flow, so it
was not taken either.

3 Not checked
=============

The SRAMs' power is that of their typical view and the fixed power of
the limits, so the 4.6 mW saved rests on the view's clock-pin energy.
Flat timing of both levels, which checks the write request's minimum
from the top's side, is recorded with the top's run trf 24.
