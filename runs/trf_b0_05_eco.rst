.. ==========================================================================
.. trf_b0_05_eco.rst       B0's ECO on A0 with spares and revision ties
.. ==========================================================================

=====================================================
Run trf B0 05: B0's ECO on A0 with spares and ties
=====================================================

B0's sources were synthesized with A0's script and ``make trf-b0-final``
made the ECO on the final top of run trf 26 (build e), on 2 threads in
348 s. The ECO first moved the loads of ID bits 0 and 1 to their other
tie cells by the pairs' instance names, then read the layout again, so
that the register block's read data registers were no longer patched.
The figures are given below against those of run trf B0 04 on release
1.2's A0.

==============================  ====================  ====================
Figure                          Run trf B0 04         Run trf B0 05
==============================  ====================  ====================
revision ties moved             --                    bits 1 and 0, 2 loads
patch cells                     66                    36
inverters and flops             2, 3                  2, 3
cells left without a load       27                    9
removed
spares used                     --                    none
new flops                       scan chain 74         scan chain 75, after
                                                      ``spare_i051_flop0``
ECO's own extraction, final     +10.3 / +13.6 ps      +9.4 / +14.4 ps
==============================  ====================  ====================

The patch is smaller than on release 1.2 because the ID's revision no
longer runs through the read logic. The new flops sit on the clock leaf
of the arbiter's registers and in the chain of ``scan_out[75]``, whose
neighbour is the spare flop of island 51. B0's own checks passed on the
final layout: scan shift (81 chains, longest 942), four-state reset on
the synthesized netlist, SLVT share (3.8% of the top), floorplan rules
and pin order. B0's sign-off, flat timing and clock slew checks were not
run on this layout in this run, since sign-off time went to the
partition, A0 and B1 first.
