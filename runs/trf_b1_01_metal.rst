.. ==========================================================================
.. trf_b1_01_metal.rst     B1 by a metal-only ECO on B0's routed top
.. ==========================================================================

==================================================
Run trf B1 01: B1 by metal and vias on B0's top
==================================================

B1's sources were synthesized with A0's script, and ``make trf-b1-final``
made the metal ECO (``flow/trf_b1/eco.tcl``) on the final top of run trf
B0 05, on 2 threads in 215 s. The ECO's report lines are these::

    eco: revision ties 00000011 (bits 7 to 0), 1 loads moved
    eco: 105 registers differ from B1's synthesis before the patch
    eco: island spare_i051, 0.9 um from the count flops
    eco: 5 loads of bit 2 on 2 nets
    eco: 330 registers read bit 2
    eco: the D functions of all 330 registers that read bit 2 are proved equal to B1's
    eco: spare_i051_oa210 (OA21x2_ASAP7_75t_R) drives b1_store_priority_n
    eco: spare_i051_oai210 (OAI21x1_ASAP7_75t_R) drives b1_store_priority
    eco: b0_054150_/A moves to b1_store_priority_n
    eco: b0_054111_/C moves to b1_store_priority
    eco: every cell of B0 stays with its master, place and orientation (367861 cells)
    eco: 12 nets with new wires, 3 of them untouched neighbours: b0_019435_, b0_019437_, b0_019438_
    eco: spares in use: spare_i051_oai210, spare_i051_oa210
    eco: every register of the patched layout has its D function of B1's synthesis

1 Spares, nets and layers
=========================

The spares used are given below, with their distance to the logic they
join (the count flops of the store wait count and the two loads that
moved).

==========================  ==========  ======  ================================
Instance                    Cell        Island  Joins
==========================  ==========  ======  ================================
``spare_i051_oai210``       OAI21x1     51      QN of ``st_waits[1]``, ``[0]``,
                                                ``[2]`` on A1, A2, B; drives
                                                ``b0_054111_/C``
``spare_i051_oa210``        OA21x2      51      the same QN nets; drives
                                                ``b0_054150_/A``
==========================  ==========  ======  ================================

Island 51 is one of the two among the arbiter's registers, and its centre
lies 0.9 um from the mean place of the three count flops. The final DEFs
of B0 and B1 hold the same 367,861 components with the same masters,
places and orientations. Thirteen nets have new wiring: the 8 whose pins
changed (the three count nets, the two island tie nets, the two ties of
ID bit 0 and ``b0_019428_``), the 2 new priority nets and 3 neighbouring
nets that the router moved. Their shapes lie on M1 to M5 and their cuts
on VIA12 to VIA45 (V1 to V4), and no clock net changed. B1 therefore
needs new M1 to M5 and V1 to V4 masks over B0's.

2 Timing through the spares
===========================

The ECO's own extraction gives the timing of every path through the two
spares below. Its final worst paths over the whole top were +9.4 ps of
setup at SS and +14.4 ps of hold at FF, as in B0.

==========================  ===============  ===============
Spare output                Setup at SS      Hold at FF
==========================  ===============  ===============
``spare_i051_oa210/Y``      +120.3 ps        +116.6 ps
``spare_i051_oai210/Y``     +242.6 ps        +89.6 ps
==========================  ===============  ===============

A first sign-off of B1 with ``--record`` passed every check but the
frozen one, whose configuration held every metal and via layer as well
as the base layers. Its items are the record of which layers B1 changes:
base layers, clock tree, ports, pins, pin order and outline, and the
layers M6, M7, V5 and V6 passed, and M1 to M5 and V1 to V4 each listed
the new cuts and wires of the changed nets (12 changes on M1, 13 on M2,
11 on M3, 9 on M4, 1 on M5). Its goals counted 0 cells added, removed,
resized or moved and 13 nets rerouted. The configuration now holds no
routing layer, and the sign-off was run again:

::

    PASS  frozen       6 of 6 items passed, 348 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS trf_b1: 30 passed; not applicable: antenna, rebuilt,
    faults, record

==========================  ======================  ======================
Figure                      B0, release 1.2         B1 (sign-off)
                            (run trf B0 04)
==========================  ======================  ======================
setup at SS                 +17.6 ps                +3.5 ps
hold at FF                  +13.4 ps                +11.5 ps
power at SS on the          181.7 mW                185.6 mW
workload
port register skew          18.5 ps                 32.0 ps
IR drop, top share          0.36%                   0.62%
==========================  ======================  ======================

B1's setup misses the +5 ps to keep on the same st_ready paths as A0's
(run trf 26).

3 Checks
========

B1's own checks passed on the final layout: scan shift (81 chains, longest
942), four-state reset on the RTL and on the synthesized netlist, SLVT
share (3.8% of the top), floorplan rules and pin order. Flat timing with
B1's sign-off run fails setup at SS by 10.1 ps on ``st_data[191]``, the
path that A0's flat timing misses (run trf 26), with hold +13.4 ps at FF.
The clock slew check passes at every corner and mode (worst 80.9 ps at
SS). The workload over
seeds 1 to 30 gives 3.438 rows a cycle on B1 (lowest 3.381, highest
3.472). The picture of the changed area is ``doc/images/trf_b1_patch.png``.
