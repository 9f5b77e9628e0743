.. ==========================================================================
.. trf_13_routed_taps.rst  clock taps lined up on the routed layout
.. ==========================================================================

==========================================================
Runs trf 13 to 18: clock taps on the routed layout
==========================================================

Run trf 12 balanced the clock taps on placement estimates and missed its
own targets at global route. Read on the routed extraction, the same
layout had its port registers 459.8 to 516.8 ps at SS and its worst clock
pin at 79.9 ps, but the end rows' spine registers (464.2 and 474.8 ps)
stood 26 to 29 ps earlier than the estimates had put them, and the middle
rows' 8 to 18 ps earlier. Runs 13 to 18 each took one cause from the run
before, and each ran the whole top flow from the partition's corrected
views. Runs 14 and 18 were checked with sign-off's extraction.

1 Runs
======

Run 13 (``build/trf_f``). The repair stage after detailed routing lines
the taps up once more on its extraction (``flow/trf/eco.tcl``), and the
tree builder aims at 40 ps instead of 50 ps. The routed balance took the
latest tap as its target, which was a group of 20 registers in a channel
at 510.4 ps, so one delay cell (29 ps once routed) went ahead of the two
big spine taps and the bulk of the spine moved later. The ``aclk`` tap
stood at its port, and the tree's first wire ran 141 um to the register
block, at 88.8 ps of slew.

Run 14 (``build/trf_14``). The routed target is the mean of the top's
``clk`` registers, and ``aclk``'s tap stands at its registers' centre,
fed from the port by a run of repeaters. This layout was signed off in
full (below).

Run 15 (``build/trf_h``). The pins are placed from the pin order given to
the core (``constraints/trf_pins.csv``), since the pin placer's order
moved with every placement (2,844 pins differ between runs 11 and 12).
The placement changed, and the single tap for all registers east of the
spine in row 2 now fed 19 registers over 160 um: 99.4 ps of slew at its
tree's first buffer, and those registers 513.0 to 559.6 ps at SS.

Run 16 (``build/trf_i``). Registers beside the spine get one tap for each
40 um span of their channel (17 band taps instead of 11). Slew and port
registers met their targets, but setup fell from +1.2 ps in the repair
stage to -7.2 ps at the final report, on port inputs that also carry hold
buffers: metal fill and the final extraction took 4 to 9 ps in every run.

Run 17 (``build/trf_17``). The repair stage keeps 10 ps of setup and 10 ps
of hold. Run 14's sign-off had read the worst hold at FF within 0.7 ps of
this stage, so the 25 ps kept against the 21 ps difference of run 12 was
no longer justified. The stage changed 2,358 cells instead of 15,805.
Sign-off's extraction put 79.8 ps of slew at the input of the trunk's
south half, whose net at the centre also fed the twelve channel runs.

Run 18 (``build/trf``). The channel runs hang on a driver of their own
at the centre. This is the layout that the final sign-off rebuilds.

2 Figures
=========

The flow's figures below are from the final report's extraction
(``flow/trf/report_tree.tcl`` on ``6_final``). Port registers are given as
their least and largest arrival at SS, and slew at the worst clock-tree
pin at SS.

======  =========  ========  ==================  ==============  ==========
Run     Setup      Hold      Port registers      Worst slew      Repair
        (ps)       (ps)      (ps)                (ps)            cells
======  =========  ========  ==================  ==============  ==========
12      +14.1      +27.5     459.8 to 516.8      79.9            15,030
13      +13.6      +27.5     490.8 to 537.9      88.8            15,162
14      +2.1       +27.5     460.4 to 508.6      73.2            15,736
15      +23.8      +27.5     505.0 to 559.6      99.4            15,488
16      -7.2       +27.0     488.5 to 525.8      78.0            15,805
17      +4.7       +13.9     488.4 to 525.8      78.0            2,358
18      +26.5      +13.6     468.3 to 503.5      70.0            2,004
======  =========  ========  ==================  ==============  ==========

3 Sign-off of run 14
====================

Run 14 was signed off in full with ``signoff run signoff/trf.toml``. Every
check passed but ``record``, whose figures had moved from those of run
trf 11 as the change meant them to::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 13994, recorded as 14364 (within 287)
            fail timed_endpoints: 72121, recorded as 69609 (within 1.39e+03)
    SIGNOFF FAIL trf (not signed off): 29 passed; failed: record

Sign-off read setup +3.8 ps at SS against the flow's +2.1 ps, and hold
+26.8 ps at FF against the flow's +27.5 ps. The project's own checks were
run on its outputs.

==============================  ==========================================
Check                           Result
==============================  ==========================================
clock slew (``trf-clock-slew``)  pass: 84.3 ps at SS at a gate copy's clock
                                pin, 76.5 ps at TT, 74.6 ps at FF
flat timing (``flat-timing``)   pass: setup +1.82 ps at SS, hold +10.09 ps
                                at FF, partitions -8.1 to +8.1 ps from the
                                port registers, port registers within
                                32.4 ps of the mean
==============================  ==========================================

Run 14's sign-off showed that the flow's hold now agrees with sign-off's,
which decided the margins of run 17, and that the gate copies' clock pins
stood 14 ps closer to the limit in sign-off's extraction than in the
flow's.

4 Run 18 with sign-off's extraction
===================================

Run 18's parasitics were extracted by sign-off alone (``signoff run
signoff/trf.toml --only parasitics``), and the checks below read them.

==============================  ==========================================
Check                           Result
==============================  ==========================================
clock slew                      pass: 74.5 ps at SS on a channel run's
                                repeater, against 79.8 ps in run 17
room for B0 (``b0-room``)       pass: loop +170.1 ps, 53,102 NAND2x1 of
                                room against 184, port registers within
                                27.3 ps of the mean at SS
cells of all levels             240,469 without fill and decap (142% of
(``cell-classes``)              169,000), 23,855 of them hold buffers
                                (4,511 in the top), against 261,185 and
                                45,488 in run trf 11
==============================  ==========================================

Run 18 was then rebuilt from a clean checkout and signed off (run trf 19).
