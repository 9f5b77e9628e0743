.. ==========================================================================
.. trf_09_global_route.rst  global route of the top
.. ==========================================================================

=====================================
Run trf 09: global route of the top
=====================================

The tree of run trf 08 was routed globally on M2 to M7 with the M7
reservation in place, in three settings, each with ``make trf-grt`` at
four threads. Timing is at SS and FF with propagated clocks and the
router's parasitics.

In the first run the clock nets were kept on M4 to M6 with the tree's
double-spacing rule, and the flow's own repair ran after the route. The
route overflowed by 11,095 tracks, and the tightest area lay at the mouth
of the middle west channel on the spine's edge::

    M6             1231369        547922           44.50%             3 /  0 / 2691
    M7             1970631        243140           12.34%             0 /  2 / 320
    Total         11923260       4124849           34.59%            10 /  9 / 11095
    Tightest area (159.6, 169.9) (161.9, 172.1) um: 129% of what detailed
    routing can fill; 3.2% of the die is above 100%.

The repair of slew and wire length then put 51,288 buffers on 46,930
nets, the setup repair took 17,546 of them out again, and the hold repair
behind it stood at -573.7 ps after twelve passes. The run was stopped
there.

The second run left repair off. Its timing showed the cause of the hold
figure: the gated branches of the port registers reached 1,113 ps at SS,
against 472 ps on placement wires. A gated branch of the result port ran
as one M4 net of 68 fF, which took 434 ps::

    clkbuf_2_1__f__018877_/Y (BUFx5_ASAP7_75t_L)   68.00 fF  157.07  434.47
    port skew clk  slow  3455 registers, latency 393.6 to 1113.5 ps, skew 719.8 ps

With the clock nets free to use M7 as well, the same branch took 60 ps,
but the double spacing of the tree's rule fits no free M7 track beside the
reservation. The third run therefore built the tree without the rule,
routed clocks on M4 to M7 at minimum width and spacing, and repaired setup
and hold on the router's parasitics in a hook of its own, without the
flow's repair of slew and wire length.

=======================  ===============  ===============  ===============
Figure                   clocks M4-M6,    clocks M4-M6,    clocks M4-M7,
                         flow repair      no repair        no rule, own
                                                           repair
=======================  ===============  ===============  ===============
setup WNS (SS)           --               -591.9 ps        -142.9 ps
setup TNS (SS)           --               -440,251 ps      -1,980.6 ps
hold WNS (FF)            -573.7 ps        -541.8 ps        +10.0 ps
clock slew (SS)          --               --               271.9 ps
clock pins over 85 ps    --               --               179
data pins over 320 ps    --               --               74
port register skew (SS)  --               719.8 ps         146.8 ps
overflow, first route    11,095           11,095           4,697
overflow after repair    --               --               5,609
=======================  ===============  ===============  ===============

Before its repair the third run read -251.0 ps and -92.2 ps of hold. The
repair put in another 10,331 hold buffers and left the clock-gate enables
of run trf 08 as the worst paths.

The clock slew is not met. Behind the clock gates 179 pins exceed 85 ps
at SS, the worst at the first buffer of a gated branch::

    clkbuf_2_0_0__018874_/A                85.00  271.88 -186.88 (VIOLATED)
    clock slew 271.9 ps at clkbuf_2_0_0__018874_/A, 179 pins over 85 ps

The same branches read at most 82.2 ps on placement wires. With the
flow's repair of slew off, nothing mends them after the route, and 74
data pins also exceed the library's 320 ps, several of them at the new
hold buffers. The clock slew of the second run was read before the report
traced the pins behind the gates, so it is left out.

The floorplan check passed on the DEF of the third run, with every M7
wire of minimum width on a free track and 2,545 reserved tracks. The
router's guides are not checked against the reservation track by track.
Detailed routing, fill and the GDS merge were not run, because setup,
the slew limits and the overflow are not clean at this stage. The next
step is a repair of slew alone on the gated clock branches and the long
data nets after the route, in place of the flow's repair, which also
buffers for wire length.
