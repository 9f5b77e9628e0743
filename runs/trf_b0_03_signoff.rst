.. ==========================================================================
.. trf_b0_03_signoff.rst  B0's ECO on the rebuilt A0 and its sign-off
.. ==========================================================================

======================================================
Run trf B0 03: B0's ECO on run trf 21 and its sign-off
======================================================

B0's sources (A0's with ``eco/b0``'s patches, which apply unchanged to the
RTL with three load beats) were synthesized with A0's script, and ``make
trf-b0-final`` made the ECO on run trf 21's routed top. Its first run
stopped in the cone match::

    Error: eco.tcl, 52 cones: B0 net _014709_ from
    u_control.g_stream[2].u_generator.bank_select[2]$_SDFFE_PP0P_/QN has
    no database net of its function

A gate in the patch's fanout also read that register in the new layout,
and the match set aside every net on such a gate. A net driven by a
register, a macro or a port keeps its function whatever the patch changes,
so it now stays a candidate (commit 99cca85). The second run gave the
figures below, against those of run trf B0 01 on release 1.0's A0.

==============================  ====================  ====================
Figure                          Run trf B0 01         Run trf B0 03
==============================  ====================  ====================
patch cells                     62                    77 (43 for the two
                                                      grant nets and the
                                                      count, 34 for the
                                                      two ID bits)
inverters and flops             0, 3                  2, 3
cells added, sign-off           65                    81
cells removed, left unloaded    28                    30
cells moved, sign-off           0                     0 (goal 2,815)
cells resized, sign-off         0                     1 (repair)
nets routed again, sign-off     240                   269
new flops                       scan chain 75         scan chain 74, 934
                                (902 flops)           flops
ECO's own extraction, final     +19.4 / +13.6 ps      +12.9 / +12.3 ps
ECO run time                    363 s                 359 s
==============================  ====================  ====================

A whole ``signoff run signoff/trf_b0.toml --record`` then passed::

    PASS  frozen       4 of 4 items passed, 344 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS trf_b0: 30 passed; not applicable: antenna, rebuilt,
    faults, record

Ports, pins, pin order and the outline are unchanged against run trf 21's
final DEF, and the goals read 81 cells added (at most 150), 0 moved (at
most 2,815), a die of 171,722 um2 (at most 172,000) and 3.430 rows a
cycle at seed 1.

==============================  ====================  ====================
Figure                          A0, run trf 21        B0, run trf B0 03
==============================  ====================  ====================
setup WNS, func, SS             +6.3 ps               +4.1 ps
setup WNS, func, TT and FF      +125.3, +190.6 ps     +126.5, +190.2 ps
hold WNS, func, SS, TT and FF   +28.6, +22.3,         +26.4, +22.3,
                                +13.9 ps              +12.4 ps
setup WNS, shift, SS            +7,308.4 ps           +7,306.1 ps
port register skew              30.6 ps               30.6 ps
static drop                     0.48%                 0.48%
power, workload at SS           218.4 mW              218.4 mW
placed cells of the top         82,374                82,425
mutants, control logic          17 of 20              15 of 20
==============================  ====================  ====================

The mutant check drew five control survivors on B0's sources, three of
them not drawn before. Two lie in the interlock's current and stale
records of read ops on single tiles (the stale number of the STORE
stream's tile 10, and the current flag of the OPERAND stream's tile 2),
where the bench has no writer following a live read op on that tile
after, or without, a CONFIG change. They are open, listed in the
verification plan (section 6) with the tests that they need.
