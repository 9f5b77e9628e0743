.. ==========================================================================
.. trf_08_clock_tree.rst    first clock tree of the top
.. ==========================================================================

=====================================
Run trf 08: clock tree of the top
=====================================

The top was placed again against the depth-two views of the partition and
its clock tree built with the partition's settings (60 ps aim at SS, leaf
clusters of 30 sinks and 20 um). The tree builder reads each partition's
clock insertion from its Liberty and balances the top's registers against
the partition's internal flops. The SDC was then read again against the
tree and setup and hold repaired, as in the partition flow. The run was
made with ``make trf-cts-timing`` at four threads.

The balance came out as planned. At SS a partition's clock pin is reached
at 284 to 330 ps and its insertion adds about 160 ps, which puts the
partition's flops level with the top's port registers at 450 to 475 ps.
The tree builder put the largest slew at a register at 59.9 ps, and the
port registers came out close together::

    port skew clk  slow  3455 registers, latency 450.0 to 475.0 ps, skew 25.0 ps

Setup, however, fell from +17.5 ps with ideal clocks to -155.4 ps. The
worst paths run from ``st_ready`` to the enables of the clock gates of the
store return FIFO, and the gates of the operand return and of the load and
result ports follow. Each of these gates clocks a 518-bit entry
spread along a west or east channel, so it sits about 250 ps ahead of the
registers in the tree. The port budgets count from the mean register
arrival, so the enable now has 250 ps less than with ideal clocks::

    500.00  954.03 ^ input external delay           (mean arrival 454.03)
                   ... four buffers, AND2, OA22 ...
           1258.13 ^ u_st_return.u_head_gate.u_icg/ENA
    237.42 1237.42   clock network delay (propagated) at the gate's CLK
                     -120.53   slack (VIOLATED)

Copies of the gates near their leaves, with the gate cell freed for the
tree builder, gained 5 ps and left 233 endpoints failing, so they were
dropped. A limit of 60 ps on skew and a later tree for late inputs left
the tree as it was. Useful skew of up to 250 ps on the built tree, judged
by total failing slack, brought the gated branches later and was kept.
Its log lines are in ``tools/logs/trf_08_clock_tree.txt``.

The figures are given below. The placed column is this run's own placement
with ideal clocks. Setup is at SS and hold at FF, both after repair, with
propagated clocks and estimated placement wires.

=======================  ==============  ==============  ==============
Figure                   placed          tree            tree with
                                                         useful skew
=======================  ==============  ==============  ==============
setup WNS (SS)           +17.5 ps        -155.4 ps       -120.5 ps
setup TNS (SS)           0 ps            -7,634.8 ps     -2,318.1 ps
failing endpoints        0               195             70
hold WNS (FF)            +9.9 ps         +10.0 ps        +9.2 ps
hold buffers             --              10,049          9,914
clock slew (SS)          --              --              82.2 ps
port register skew (SS)  --              25.0 ps         105.3 ps
port register skew (FF)  --              30.0 ps         52.0 ps
=======================  ==============  ==============  ==============

The 70 endpoints that still fail are port paths. Beside the clock gates
they are the chain pass-through from the north partitions to
``scan_out`` on the south edge (-56.6 ps), the partition's ``scan_in``
from the south edge (-37.8 ps), the outputs ``st_valid`` and ``ld_ready``
(-34 ps) and a few counters of the store return that ``st_ready`` feeds.
These clock gates need their enables registered, or moved below the
gates' own tree, which is a change of the RTL. The 9,914 hold buffers
were not broken down by path.

The clock slew of the report is traced from the clock ports through
the gates. A first version of the report read only the pins ahead of the
gates and was not rerun on the tree without useful skew, so that column
is empty.

The floorplan check passed on this DEF. Routing, extraction and sign-off
were not run on this tree.
