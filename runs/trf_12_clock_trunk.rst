.. ==========================================================================
.. trf_12_clock_trunk.rst  clock trunk by script and corrected views
.. ==========================================================================

====================================================
Run trf 12: clock trunk by script, corrected views
====================================================

The partition's timing views of run trf 11 had been written after an
extraction that the timer never read. Their clock tree paths gave 98 to
156 ps at SS for a partition whose own sign-off puts its registers at a
mean of 219 ps, and clock-to-output and hold arcs were optimistic by tens
of ps (``make bank-insertion``). The views are now written with the
extraction read back, and give 172.9 to 225.5 ps at SS and 88.1 to
120.8 ps at FF.

=======  ============================  ============================  ==============
Corner   Old view, mid at 25 ps (ps)   New view, mid at 25 ps (ps)   Sign-off mean
=======  ============================  ============================  ==============
SS       136.4                         208.3                         219.4
FF       73.0                          111.2                         113.9
=======  ============================  ============================  ==============

The remaining 11 ps at SS is the sign-off run's driving cell on its
clock port, which the views leave out on purpose.

The top's clk network is now built by ``flow/trf/clock_trunk.tcl`` ahead
of the tree builder: a trunk from the south port to the spine's centre,
split twice to the four partition rows, a driver beside each partition's
clock pin, a tap a band for the spine's registers, and a tap at the
centre of each group of registers in the channels. Each of the 22 clock
gates was copied beside every group of up to 12 of its registers (1,278
gates). ``flow/trf/clock_balance.tcl`` then put 32 delay cells ahead of
the early taps, counting the partitions with their views' insertion. The
repair stage now reads the SDC after its extraction and keeps 25 ps of
hold.

==============================  =============  =============
Figure                          Run trf 11     Run trf 12
==============================  =============  =============
tap target at SS                --             503.6 ps
setup at the tree               +2.9 ps        -19.1 ps
setup at global route           +24.4 ps       +1.2 ps
clock slew at global route      212.9 ps       107.4 ps
port registers apart, SS        --             77.1 ps
repair stage, setup / hold      -3.9 / +31.9   +18.5 / +27.5
repair stage, cells changed     23,019         15,030
overflow at global route        149 tracks     275 tracks
==============================  =============  =============

Figures are the flow's own (placement wires at the tree, router's
parasitics at global route, its extraction in the repair stage), from
``build/trf_e``. The band taps ended within 25 ps of each other at SS
(493.6 to 517.8 ps), but the port registers spread 77.1 ps and nine clock
pins of gate copies reached 107.4 ps of slew, so the distribution misses
its own targets. The layout was not signed off, and neither the clock
slew check nor flat timing was run on it.
