.. ==========================================================================
.. trf_19_clean_signoff.rst  make signoff from a clean checkout
.. ==========================================================================

================================================
Run trf 19: make signoff from a clean checkout
================================================

Commit 62f302c was cloned into an empty folder with an empty ``build/``,
and ``make signoff SIGNOFF_ARGS=--record`` was run on 8 threads. It built
the partition to GDS and its timing views, the top to GDS, ran a whole
sign-off of each level and every check of the project's own. It ended::

    SIGNOFF PASS trf_bank: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS trf: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    signoff: 8 passed, 0 failed

The clone has no locked limits beside it, so ``lock`` had nothing to
compare there, as in continuous integration. The same limits are
compared in the project's own folder, where ``lock`` passes. The
partition's layout is that of run bank 10 and the top's that of run trf 18,
both rebuilt bit for bit (the final DEFs have the same checksum). The
whole run took 67 minutes, of them 41 in the top's sign-off. The figures
were recorded in ``runs/signoff.csv``.

A first attempt stopped in the top's floorplan: the parent make call had
exported the partition's slow view empty before the view existed, and the
top's own call kept it empty. ``tools/flow_trf.mk`` now takes an empty
value as unset (commit 62f302c).

1 Sign-off
==========

The main figures of the top are given below, with those of run trf 11.

=================================  ====================  ====================
Figure                             Run trf 11            Run trf 19
=================================  ====================  ====================
setup WNS, func, SS                +8.5 ps               +16.4 ps
setup WNS, func, TT and FF         +128.2, +190.7 ps     +135.1, +198.9 ps
hold WNS, func, SS, TT and FF      +34.8, +38.3,         +33.6, +21.3,
                                   +27.4 ps              +13.5 ps
setup WNS, shift, SS               +7,256.7 ps           +7,262.7 ps
port register skew                 47.5 ps               28.0 ps
mean clock latency                 455.9 ps              492.0 ps
clock pin slew at TT               34.9 ps               38.3 ps
static drop                        0.45%                 0.45% (2.86 mV)
power, workload at SS              216.0 mW              219.5 mW
cell area of the top               14,364 um2            13,455 um2
wire                               2.30 m                2.28 m
=================================  ====================  ====================

The worst setup paths at SS start at port inputs, whose budgets count
from the mean arrival, and the worst hold paths at FF lie in the register
block. The first lines of sign-off's reports, slack in ns::

    func/SS setup  0.0164  st_ready (input port) -> u_control.u_status.busy
    func/SS setup  0.0207  st_ready (input port) -> u_st_return.head_word[214]
    func/SS setup  0.0224  tile_rows[1] (input port) -> u_control.u_input.op_stream[2]
    func/FF hold   0.0135  u_regs.res_taken -> u_regs.bank_wait_count[0]
    func/FF hold   0.0136  u_regs.opnd_taken -> u_regs.bank_waits[0]

Hold agrees with the flow's final report within 0.1 ps (+13.6 ps there),
but setup on these port inputs reads 5 to 15 ps lower in sign-off than in
the flow's final report of run trf 18 (+26.5 ps at ``busy``, +35.9 ps at
``head_word[214]``, +27.6 ps at ``op_stream[2]``). The cause was not
traced. The port budgets count from a reference register that each picks
on its own parasitics, which is a likely source; the routed repair
stage's 10 ps of setup covers part of the difference.

The partition's figures are those of run bank 10: setup +31.8 ps at SS,
hold +10.1 ps at FF, 20.6 mW.

2 Checks of the project's own
=============================

=================================  =========================================
Check                              Result
=================================  =========================================
scan shift                         pass: partition 8 chains, 3,274 flops;
                                   top 81 chains, 40,729 flops, longest 899
four-state reset                   pass, both levels, RTL and synthesized
flat timing                        pass: setup +22.77 ps at SS, hold
                                   +10.09 ps at FF, partitions -15.8 to
                                   +0.7 ps from the port registers, port
                                   registers within 32.3 ps of the mean
clock slew, top                    pass: 74.5 ps at SS, 68.4 ps at TT,
                                   66.2 ps at FF, both modes
clock slew, partition              pass: 73.8 ps at SS
SLVT share                         pass: 2.7% of the partition, 3.6% of the
                                   top, 3.0% of all levels
floorplan rules                    pass on both final layouts, 44,397 M7
                                   wires on free tracks, none above M7
=================================  =========================================

3 Reports beside the run
========================

``make b0-room`` with this run's SS parasitics passes (loop +170.1 ps,
53,102 NAND2x1 of room, port registers within 27.3 ps of their mean), and
``make cell-classes`` counts 240,469 standard cells without fill and decap
in all levels (142% of 169,000), 23,855 of them hold buffers. The
hand-off views of A0 were written from the same layout with ``make
handoff``. Its clock insertion, as the mean register arrival of ``clk``,
is 475.3 ps at SS, 343.2 ps at TT and 268.0 ps at FF.
