.. ==========================================================================
.. trf_06_bank_views.rst    top placed against the partition's own views
.. ==========================================================================

=============================================
Run trf 06: placed against the bank's views
=============================================

Once the partition had written its abstract and its SS, TT and FF views
from its routed layout, the top was synthesized and placed again against
copies of them, with every setting of trf 05. The partition is 150.66 x
76.41 um, so the die shrank to 486.324 x 349.380 um (1.39:1), with a
spine of 164.97 um and channels of 11.91 um. The run was repeated once the
control unit's RTL had changed, with the same views and settings.

In the first run the worst path at SS ran from the scan output of a north
partition to the scan pins on the south edge, about 270 um away::

    u_bank_4/clk                         latency     -168.5
    u_bank_4/scan_out[2] (trf_bank)                   174.7
    rebuffer20184 ... rebuffer51952 (five buffers)    466.9
    scan_out[34] (out)                   required     470.0   slack -7.1

Chains 32 to 39 pass through the top from ``u_bank_4`` to the south edge.
Both levels give half the period to the outside of these ports, and the
partition uses 343 ps of its half from its clock pin, so the top's wire
has under 300 ps. In the repeat the same kind of path met with 39 ps, and
the worst paths were store rows crossing the west channels through six
buffers::

    u_st_return.head_word[262] (SDFHx1)  QN            96.5
    rebuffer26412 ... rebuffer36285                   435.2
    st_data[262] (out)                   required     470.0   slack +32.9

The partition's own write inputs, which failed against the budget model
in trf 05, met in both runs.

=======================  ==============  ==============  ==============
Figure                   trf 05          bank views      repeat, new
                         (budget model)                  control RTL
=======================  ==============  ==============  ==============
synthesized cells        38,328          38,141          39,318
setup WNS (SS)           -29.5 ps        -7.0 ps         +32.9 ps
setup TNS (SS)           -2,418.0 ps     -7.0 ps         0 ps
hold WNS (FF)            +8.5 ps         +11.9 ps        +10.3 ps
placed cells             57,642          74,793          71,156
SLVT share               7.4%            1.6%            1.5%
cell area with taps      10,043 um2      11,473 um2      11,171 um2
global route overflow    1,776           758             591
=======================  ==============  ==============  ==============

Placement and its repair put in about 25,000 to 30,000 buffers and
inverters against the real views, twice as many as against the model, so
the placed count is nearly twice the synthesized one. A run of the first
netlist without timing-driven placement still placed 70,082 cells and
missed by 45.6 ps, so the buffers stay.

The floorplan check passed every rule on both DEFs. An early sign-off on
the repeat's DEF, with the partition's views, passed lock, placement,
exceptions, constrained (19 items, with the partition's paths judged) and
sdc in both modes, over 67,686 timed endpoints (SIGNOFF PARTIAL). Clocks
were ideal and wires estimated from placement. The global route ran
outside the flow, and the clock tree, hold repair, routing and equivalence
were not run.
