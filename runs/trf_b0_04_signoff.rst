.. ==========================================================================
.. trf_b0_04_signoff.rst  B0's ECO on the recovered A0 and its sign-off
.. ==========================================================================

======================================================
Run trf B0 04: B0's ECO on run trf 24 and its sign-off
======================================================

B0's sources were synthesized with A0's script and ``make trf-b0-final``
made the ECO on run trf 24's routed top, on 2 threads in 472 s. The
partitions are those of run bank 11, untouched. The figures are given
below against those of run trf B0 03 on release 1.1's A0.

==============================  ====================  ====================
Figure                          Run trf B0 03         Run trf B0 04
==============================  ====================  ====================
patch cells                     77                    66
inverters and flops             2, 3                  2, 3
cells added, sign-off           81                    70 (goal 150)
cells removed, left unloaded    30                    27
cells moved, sign-off           0                     0 (goal 2,815)
cells resized, sign-off         1                     2
new flops                       scan chain 74, 934    scan chain 74, 934
                                flops                 flops
ECO's own extraction, final     +12.9 / +12.3 ps      +10.3 / +13.6 ps
==============================  ====================  ====================

The new flops sit on the leaf that clocks the arbiter's registers and in
the chain of ``scan_out[74]``. The arbiter loop keeps +120.6 ps at SS on
A0's final layout with sign-off's parasitics (``make b0-room``, limit
120 ps), with room for 39,358 NAND2 gates. A whole ``signoff run
signoff/trf_b0.toml --record`` then passed::

    PASS  frozen       4 of 4 items passed, 488 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS trf_b0: 30 passed; not applicable: antenna, rebuilt,
    faults, record

Ports, pins, pin order and the outline are unchanged against run trf 24's
final DEF.

=================================  ==================  ==================
Figure                             Run trf B0 03       Run trf B0 04
=================================  ==================  ==================
power at SS on the workload        218.42 mW           181.69 mW
setup at SS                        +4.1 ps             +17.6 ps
hold at FF, func and shift         +12.4 ps            +13.4 ps
port register skew                 30.6 ps             18.5 ps
IR drop                            0.48%               0.36%
control mutants caught             15 of 20            17 of 20 with the
                                                       reader bench, 15
                                                       by the locked one
=================================  ==================  ==================

The control mutants that survive are those of the verification plan's
section 6: ``init_write`` of bank 6 and the occupancy reset of bank 7
(both proved to change no port) and the STORE current flag of tile 8
(reasoned).

Own checks
==========

Flat timing of both levels, with eight copies of the partition and each
level's sign-off parasitics, reads the figures below in ps. Every level's
register mean stands within 50 ps of the port registers' mean (-17.7 to
+9.5 ps at SS).

========  ==================  ==================  ==================
Session   A0 setup / hold     B0 setup / hold     Release 1.1, A0
========  ==================  ==================  ==================
func/SS   +18.25 / +21.48     +13.93 / +20.98     +2.73 / --
func/FF   +196.76 / +13.37    +197.19 / +13.41    -- / +10.09
========  ==================  ==================  ==================

The shift mode reads the same hold. Clock slew on B0's top is at most
69.6 ps at SS, and its SLVT share, floorplan rules, pin order and scan
shift (81 chains, longest 934) pass.
