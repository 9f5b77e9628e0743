.. ==========================================================================
.. trf_03_bank_budgets.rst  top placed against the partition's budgets
.. ==========================================================================

=======================================
Run trf 03: placed against bank budgets
=======================================

To time the paths to and from the partitions before their views exist, the
top was synthesized and placed against a budget model of ``trf_bank``,
made from the port budgets of the partition's constraints: each input
needs its data 400 ps after the clock (600 ps setup) and each output is
valid 440 ps after it, with the top's uncertainty on both. The model and
the stand-in abstract lie in the build folder, and every figure here is an
estimate.

The first run missed by 220 ps on the scan ports alone::

    u_bank_0/scan_in[0]   required 470.0   arrival 689.7   slack -219.7
    scan_out[4] (output)  required 470.0   arrival 688.7   slack -218.7

Chains 0 to 63 pass straight from the top's scan pins to the partitions'
pins, and both levels give half the period to the outside, so a model
built from the budgets leaves nothing for the wire between them. A real
view gives these pins one flop's delay. The model was then given 50 ps of
setup on ``scan_in`` and 150 ps to ``scan_out``, and the run was repeated.

====================  ==============  ==============
Figure                first model     scan pins as
                                      one flop
====================  ==============  ==============
setup WNS (SS)        -219.7 ps       -5.3 ps
setup TNS (SS)        -26,227.5 ps    -6.1 ps
hold WNS (FF)         +5.6 ps         +6.4 ps
synthesized cells     38,342          38,328
placed cells          --              58,450 and 11,966 taps
cell area             --              9,892 um2 with taps
SLVT share            --              22.9%
====================  ==============  ==============

The two remaining misses are the write bus to the partitions furthest
from the spine's centre, from a single-drive bus register through the
per-partition select::

    u_res_port.bus_data[102] (SDFHx1)   QN           129.6
    ... five repair stages over the spine ...        322.5
    remap34192 (OAI21x1, write select)               322.5
    rebuffer16883 (BUFx6f)                           349.9
    u_bank_3/req_wr_data[102]           required 370.0, arrival 375.3

The cells fill 13.0% of the 76,107 um2 left between the partitions. The
repair of the partition paths raised the SLVT share from 3.1% in trf 02 to
22.9%, inside the 32% limit but with little room left for the clock tree
and hold repair. The
floorplan check passed every rule on the placed DEF, the bad cases were
refused, and an early sign-off on the placed DEF passed lock, placement,
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL). The clock
tree, hold repair, routing and equivalence were not run, and the power
grid's drop was not analysed.
