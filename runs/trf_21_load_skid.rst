.. ==========================================================================
.. trf_21_load_skid.rst    A0's top rebuilt with three load beats
.. ==========================================================================

======================================================
Run trf 21: A0's top with the load skid of three beats
======================================================

The load skid of three beats (commit 8d61217, run bench 02) changed only
the top's RTL, so the partition's layout and views stayed those of run
bank 10. ``make trf-final`` rebuilt the top from synthesis to GDS with the
committed flow on 8 threads, in about five minutes, and
``signoff run signoff/trf.toml --record`` signed it off. The partition was
signed off again with ``--record`` first, because its bench runs the
top's RTL: a first top run failed only ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail trf_bank: build/signoff/trf_bank/report.json says PASS, but
            changed since: rtl/trf_write_port.v, rtl/trf.v

The partition's run then passed with its figures unchanged but the bench's
(28 passed), and the second top run ended::

    SIGNOFF PASS trf: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

``lock`` passed in the project's folder (3 of 3 items).

1 Flow
======

The top's cells grew by the third skid entry. Global routing ended with
287 tracks over the adjusted capacity on 277 gcell edges, every one with
free tracks (192 on 189 edges in release 1.0), and detailed routing with no
violation. The flow's own extraction gave these figures.

=================================  ====================  ===================
Figure                             Release 1.0 (trf 20)  Run trf 21
=================================  ====================  ===================
synthesized cells, registers       41,835, 14,537        42,949, 15,052
global route WNS, TNS              +13.7 ps, 0           -32.5 ps, -5,175 ps
global route clock slew            96.8 ps, 2 pins       87.2 ps, 3 pins
routed repair stage, before        +22.9 ps, +1.4 ps     -0.2 ps, +2.7 ps
routed repair stage, after         +19.4 ps, +13.6 ps    +12.9 ps, +14.0 ps
longest scan chain of the top      899                   931
=================================  ====================  ===================

The routed repair stage (``flow/trf/eco.tcl``) added or resized 1,894
cells. Global route's clock slew over 85 ps, on the new entry's gate among
others, rests on estimated wires; the check on the final layout reads at
most 76.1 ps at SS (section 3).

2 Sign-off
==========

The main figures of the top are given below, with those of run trf 19.

=================================  ====================  ====================
Figure                             Run trf 19            Run trf 21
=================================  ====================  ====================
setup WNS, func, SS                +16.4 ps              +6.3 ps
setup WNS, func, TT and FF         +135.1, +198.9 ps     +125.3, +190.6 ps
hold WNS, func, SS, TT and FF      +33.6, +21.3,         +28.6, +22.3,
                                   +13.5 ps              +13.9 ps
setup WNS, shift, SS               +7,262.7 ps           +7,308.4 ps
port register skew                 28.0 ps               30.6 ps
clock pin slew at TT               38.3 ps               38.4 ps
static drop                        0.45%                 0.48% (3.04 mV)
power, workload at SS              219.5 mW              218.4 mW
placed cells of the top            81,793                82,374
cell area of the top               13,455 um2            13,484 um2
wire                               2.28 m                2.28 m
workload at seed 1                 3.403                 3.430
mutants, all and control           30 of 30, 18 of 20    30 of 30, 17 of 20
=================================  ====================  ====================

The worst setup paths at SS start at ``st_ready``, whose 500 ps budget
leaves the store port register's select the rest of the cycle::

    func/SS setup  0.0063  st_ready (input port) -> u_st_return.head_word[498]
    func/SS setup  0.0069  st_ready (input port) -> u_st_return.head_word[472]
    func/SS setup  0.0071  st_ready (input port) -> u_st_return.head_word[151]

The same paths were the worst in run trf 19, at +16.4 ps, and lost 10.1
ps in the rebuilt placement. The top keeps 6.3 ps, the least margin of any
level. No repair was made for it, and where the 10.1 ps went was not
traced.

The mutant check drew three control survivors: the two of the table in the
verification plan (section 6) and one in the interlock, listed there with
its reason.

3 Own checks
============

=============================  ============================================
Check                          Result
=============================  ============================================
scan shift, both levels        pass: 8 chains of the partition; 81 chains
                               of the top, longest 931
four-state reset               pass on RTL and netlist of both levels
                               (20 control bits of the top)
flat timing                    pass: setup +2.73 ps at SS, hold +10.09 ps
                               at FF, partition means -5.2 to +16.7 ps
                               from the port registers at SS
clock slew                     pass: 76.1, 63.5 and 59.3 ps at SS, TT and
                               FF in both modes, limit 85 ps
SLVT share                     3.6% of the top, 3.0% of all levels
floorplan rules                pass (chains of 103 to 931 flops)
pin order                      pass, 2,398 pins, offsets unchanged
hand-off views                 ``make handoff``: summary PASS, mean
                               register arrival 463.6, 333.7 and 259.8 ps
                               at SS, TT and FF, minimum period 965.3 ps
                               at SS
=============================  ============================================

Flat timing reads 3.6 ps less setup than the top alone, on the same port
paths, since it times the partitions' copies with their own parasitics.
