.. ==========================================================================
.. bank_09_hold_margin.rst  hold repaired to 15 ps
.. ==========================================================================

===================================
Run bank 09: hold repaired to 15 ps
===================================

With hold repaired to 10 ps, sign-off read +6.8 ps of hold slack at FF on
the partition alone. Hold inside a block reads 4 to 6 ps worse in flat
timing of the top, which would leave about 1 ps. The hold margin of the
repair was raised to 15 ps.

The worst setup path still drains the queue into the check SRAM, now
through a slew buffer that the repair put after the slot select::

    u_queue.valid[0]  QN                          295.9
    rebuffer1919 (BUFx12f, fanout 55)             417.5
    _13332_ (OA22x2, slot select)                 500.1
    load_slew4476 (BUFx2, slew 146.2)             607.0
    ... encoder and flip ...                     1120.2
    u_sram_check.u_macro/wd_in[5]                1128.3   required 1146.1

=========================  ==========  ==========
Figure at WQ_DEPTH 2       10 ps       15 ps
=========================  ==========  ==========
setup WNS at SS (flow)     +37.6 ps    +17.9 ps
hold WNS at FF (flow)      +6.4 ps     +10.3 ps
setup slack (sign-off)     +50.4 ps    +31.8 ps
hold slack (sign-off)      +6.8 ps     +10.1 ps
placed cells               16,334      16,912
utilization                52.0%       52.4%
=========================  ==========  ==========

The 578 further cells come from the hold repair. The tree step reported
the same latency and skew in both runs. Sign-off's timing, layout, deck
and logic groups pass on the new layout.
