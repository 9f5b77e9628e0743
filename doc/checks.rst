.. ==========================================================================
.. checks.rst           the project's own checks
.. ==========================================================================

==========================
Majorca-TRF project checks
==========================

1 Design
========

Two checks of the project's own are run on both levels, ``trf_bank`` and
``trf``, by ``make checks``, and a third times both levels flat
(section 4). ``make signoff`` builds both layouts, runs the sign-off
command on each level and then these checks. The scan
shift check traces every scan chain in the netlist of a saved layout and
flushes a pattern through all chains at once in a gate-level simulation.
The reset check simulates each level in four states from an all-X start
and requires every control output to be known from the first edge that
samples the resets low.

Two reports on the final layouts go with the checks. The placed cells of
both levels are counted by class (section 7), and the top's final layout
is measured for the room that revision B0 needs beside the arbiter
(section 8).

Each check prints one closing line that starts with ``scan_shift LEVEL:``
or ``reset_check NAME:`` and reads ``PASS`` or ``FAIL``. The make target
exits non-zero on a failure and also when the check cannot run (a missing
layout or netlist, a simulator error, or a log without the bench's closing
line), which is printed as ``FAIL, cannot run``. Results are kept under
``build/checks/main``. The make targets and the tools that run them are
in ``tools/checks.mk`` and ``tools/README.rst``.

2 Scan shift check
==================

2.1 Netlist and trace
---------------------

The netlist is written from the saved layout by the layout tool, without
taps, fill and decap cells. By default the layout is ``3_place`` of each
level, the legal placement that follows the scan stitch. Another stage is
taken with ``SCAN_BANK_LAYOUT`` and ``SCAN_TRF_LAYOUT``. The top is
checked with the partition's netlist of the same stage linked into all
eight instances, so the chains of the partitions are traced and shifted
again through the top's pins.

Each chain is followed from ``scan_in[k]`` through buffers and inverters
to the SI pin of the next flop, then from its QN pin onwards, until a
scan output is reached. An SDFH flop inverts its scan data, so the trace
counts the inversions of every flop and inverter on the way. At the top, a
chain that reaches a partition's ``scan_in[j]`` continues from the same
partition's ``scan_out[j]`` with the length, inversion and clock of that
partition chain. The clock of each flop is traced back through buffers,
inverters and clock gates to a clock port.

The check fails on any of the rules below. The tag is printed with each
problem.

===========  ==============================================================
Tag          Fails when
===========  ==============================================================
cut          a chain reaches no scan input and no scan output
fork         a chain net reaches two scan inputs, or a flop is on two chains
end          chain k ends at a scan output other than ``scan_out[k]``
loop         a chain comes back to one of its own flops
length       a chain holds more than 1,000 flops, or none
clock        a chain holds flops of two clocks or two edges, or a flop
             whose clock does not trace back to a port
unchained    a flop or latch is on no chain, or a partition chain is on
             no top chain
port         top chain k does not pass chain k mod 8 of partition k div 8
             (interface definition, section 2.1)
shift        a scan output differs from the expected bit in the simulation
data         a scan input reaches anything but a scan data pin, through
             buffers and inverters (the functional mode's setup exception
             on ``scan_in`` rests on this rule)
===========  ==============================================================

The state that is left off the chains by design is listed below, with the
count of each that the trace reports.

============================  ==========================================
Element                       Reason
============================  ==========================================
ICG clock gates               their latch is transparent in shift, since
                              the test enable is ``scan_en``
SRAM macros                   not scanned
``trf_bank`` instances (top)  their chains are traced through their pins
============================  ==========================================

2.2 Shift simulation
--------------------

The generator writes the chain lengths, the expected inversions and the
instance of the level, with ``scan_en`` high, ``clk`` and ``aclk`` both on
the shift clock of 100 MHz, and every other input at zero. The bench
``scripts/scan_shift/scan_shift_tb.sv`` drives a pseudo-random pattern of
L + 64 bits into each chain of length L, and shifts for 2 L + 64 cycles of
the longest chain. Every bit is compared at ``scan_out`` when it leaves
the chain, L cycles after it entered, with the chain's inversion applied.
An X or Z output is a mismatch.

The kit's cell models are used with their timing blocks off. A run-time
copy is made for the R, L and SL flavours, and each flop output is given
a clock-to-output delay of 20 ps, so that a flop behind a deeper part of
the clock tree cannot take its neighbour's new value in the same time
step. The SRAMs use the project's models in ``sim/``.

2.3 Results
-----------

The results of ``make checks-final``, which runs the check on the final
layouts of both levels, are given below.

==========  ==========  ======  ======  =======  =============  ======
Level       Layout      Chains  Flops   Longest  Bits compared  Result
==========  ==========  ======  ======  =======  =============  ======
trf_bank    6_final     8       3,274   410      3,786          PASS
trf         6_final     81      40,729  899      45,913         PASS
==========  ==========  ======  ======  =======  =============  ======

The top's figures include the eight linked partitions. Its chains 0 to 63
pass one partition chain each and leave it through one top flop, chains
64 to 79 hold the top's other ``clk`` flops, and chain 80 holds the 103
``aclk`` flops.

3 Reset check
=============

3.1 Stimulus
------------

The bench ``scripts/reset_check/reset_check_tb.sv`` starts with every
register and SRAM word unknown. ``clk`` runs at 1.0 GHz, and ``aclk`` is
``clk`` divided by two with rising edges aligned. The resets are applied
for their minimum lengths (interface definition, section 6), and every
other input is held at zero, ``scan_en`` included. Edge numbers count
rising edges of ``clk`` from the first, and R is the first edge that
samples ``rst_n`` high.

==========================  =================================================
Item                        Value
==========================  =================================================
``rst_n`` low               sampled at edges 1 to 4, so R is edge 5
``aresetn`` low             sampled at ``aclk`` edges 1 and 3 (clk edges
                            1 and 3)
first checked cycle, trf    1, the first edge that samples the resets low
first checked cycle,        2, because the partition registers ``rst_n``
trf_bank                    once before its own registers see it
last checked cycle          R + 272, 200 cycles after the ports open at
                            R + 72
sample point                0.25 ns after each rising edge of ``clk``
==========================  =================================================

3.2 Control outputs
-------------------

Every output whose name ends in valid, ready, done, busy, error, resp,
corrected or uncorrectable is checked, with ``rd_poison`` of the
partition. Each bit of a bus is checked on its own. The checked outputs
are listed below.

==========  ====  ===========================================================
Level       Bits  Outputs
==========  ====  ===========================================================
trf         20    ``ld_ready``, ``st_valid``, ``opnd_valid``, ``res_ready``,
                  ``tile_ready``, the four ``sts_*_done``, ``sts_busy``,
                  ``sts_error``, ``s_axi_awready``, ``s_axi_wready``,
                  ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``,
                  ``s_axi_rvalid``, ``s_axi_rresp``
trf_bank    4     ``rd_valid``, ``rd_poison``, ``rd_corrected``,
                  ``rd_uncorrectable``
==========  ====  ===========================================================

3.3 Results
-----------

The RTL and the synthesized netlist of each level are run, the top's
netlist with the partition's netlist linked in. The results of ``make
checks-final`` on the frozen RTL are given below.

==========  ===========  ==================================================
Level       View         Result
==========  ===========  ==================================================
trf_bank    RTL          PASS, 4 control bits from cycle 2
trf_bank    synthesized  PASS
trf         RTL          PASS, 20 control bits from cycle 1
trf         synthesized  PASS
==========  ===========  ==================================================

An earlier run failed on the top, with ``s_axi_bresp[1]`` and
``s_axi_rresp[1]`` unknown in cycles 1 and 2. Their error registers are
reset one ``aclk`` edge after ``aresetn`` goes low, and they drove bit 1 of
each response without the gating that ``s_axi_bvalid`` and
``s_axi_rvalid`` have. Each response is now gated by its valid.

4 Flat timing across the hierarchy
==================================

4.1 Design
----------

Each level is signed off on its own, and the top sees the partition only
through its timing view. The flat timing check times the whole design at
once, from the final netlists and extracted parasitics that the sign-off
runs of both levels leave. The top's netlist is linked with the
partition's netlist as the module ``trf_bank``, so every instance holds its
own cells and none is a black box. The parasitics of the top are read for
the top, and those of the partition once for each instance under its name,
which also completes every net that crosses a partition boundary.

One session is run for each mode and corner, ``func`` and ``shift`` at SS
and FF, each in a process of its own with four threads. The standard cells
are the R, L and SL libraries of the corner, with the kit's release of the
FF SIMPLE library. The constraints are ``constraints/trf.sdc``, read with
``SIGNOFF_MODE`` set to the session's mode, and clocks are propagated. The
SRAMs have a typical view only. The partition's constraints derate them by
10% early and late, and the top's constraints do not reach them, so the
session sets the same derate on them.

``make flat-timing`` runs the four sessions side by side and prints one
table for all of them. Its closing line is ``flat_timing: PASS``,
``flat_timing: FAIL, N problems`` or ``flat_timing: FAIL, cannot run:
REASON``, and the target exits non-zero unless the check passes. A missing
file, a crash, a time-out after 30 minutes, an unread report or an
unparsed line of a session's summary ends in ``cannot run``. The inputs
are taken from ``build/signoff/trf`` and ``build/signoff/trf_bank``, or
from the folders named by ``FLAT_TOP_RUN`` and ``FLAT_BANK_RUN``. Each
session keeps its summary, its port registers and the ten worst setup and
hold paths of each path group in a folder of its own under
``build/flat``. The targets are in
``tools/flat_timing.mk``.

4.2 Figures and limits
----------------------

The figures below are reported for every session. Each limit that is
missed is one problem, tagged as in the first column.

===============  ===============================================  ===================
Tag              Figure                                           Limit
===============  ===============================================  ===================
setup            worst slack of all late paths, with the count    0 ps
                 and total of the failing endpoints
hold             the same for early paths                         0 ps
scan_en          worst setup and hold slack of the paths from     0 ps, and at least
                 ``scan_en`` in a shift session, with the         one path timed
                 endpoints they reach
parasitics       drivers that have a load but no or partial       none
                 parasitics
skew             offset of each port register from the mean       50 ps
                 arrival of all registers of its clock
level            mean arrival of each instance's registers less   50 ps
                 the mean of the port registers
clock            register clock pins that no arrival of their     none
                 clock reaches, and falling-edge registers
(reported)       least, mean and largest clock arrival of all     none
                 registers, of the port registers, of the top's
                 own registers, and of each instance's registers
                 and SRAM clock pins
===============  ===============================================  ===================

A sink counts midway between its early and late arrival after the rising
edge of its clock, which is the figure that the port budgets count from.
Clock gates are no sinks. The mean is taken over every register of the
clock in the flat design, partitions included, because the constraints'
port budgets count from that mean in the flat session.

Port registers are the registers at the end of a timed path from an input
port and those in the fan-in of an output port. At the top, a partition
register that an input port reaches with no register between also counts
as one. Both 50 ps limits come from the design plan (section 4), which
holds the registers on port paths within 50 ps of their clock's mean
arrival and balances the top's tree so that the partitions' registers
stand level with the top's port registers.

The shift mode leaves ``scan_en`` free, so a shift session times its tree
to the scan enables and clock gate test enables of both levels. A shift
session that times no path from ``scan_en`` ends in ``cannot run``.

A driver whose net has no load is left out of the parasitics count, since
unused outputs are never extracted. Where more than 1% of all drivers lack
parasitics, a parasitics file was not read, and the run is not judged but
ends in ``cannot run``.

4.3 Results
-----------

The check was run by ``make signoff`` from a clean checkout on the sign-off
runs of A0's final layouts of both levels (run trf 29, release 1.5), and
passes. The slack and the clock figures are given below.

=========  ==========  =========  =============  ==============
Session    Setup (ps)  Hold (ps)  Port register  Partitions
                                  skew (ps)      against port
                                                 registers (ps)
=========  ==========  =========  =============  ==============
func/SS    +22.31      +16.63     33.6           -21.1 to -4.4
func/FF    +191.39     +12.09     18.5           -7.2 to +3.4
shift/SS   +5,657.81   +16.63     42.0           -11.5 to +5.2
shift/FF   +6,802.09   +12.09     38.0           -4.9 to +5.7
=========  ==========  =========  =============  ==============

In the shift sessions ``scan_en`` reaches the scan enable of every
register, so every one of the 41,420 ``clk`` registers counts as a port
register there. The paths from ``scan_en`` are given below. They end at
42,876 pins, the scan enables of both levels' flops and the test enables
of the clock gates.

=========  ==========  ==========
Session    Setup (ps)  Hold (ps)
=========  ==========  ==========
shift/SS   +5,657.81   +112.86
shift/FF   +6,802.09   +48.14
=========  ==========  ==========

No endpoint fails in any session, and every net was annotated. Each
session took 13 to 15 s with four threads. B0 and B1 are timed flat by
``make b0-flat-timing`` and ``make b1-flat-timing`` on their own sign-off
runs (integration notes, section 12).

4.4 Bad cases
-------------

The check has been seen to fail on the three bad inputs of ``tests/cases``
listed below. ``make flat-timing-case`` runs the ``func`` SS session on
the first two and the ``shift`` SS session on the third, and passes only
when the check ends in the expected verdict for the expected reason. A
case ending in ``.sdc`` is read after the constraints, and one ending in
``.tcl`` is sourced before the parasitics are read. The verdicts in the
table were seen with the partition timed alone for the first two and on
the whole of A0 for the third. On the whole of A0 (release 1.5's
layouts, with the release run's sign-off of each level as input) all
three were refused again, the second with 16,429 of 228,480 drivers
without parasitics (run trf 29).

==================  ==========================  ==============================
Case                Input                       Verdict
==================  ==========================  ==============================
flat_clock_short    ``clk`` defined again with  FAIL, 1 problem, setup
                    a period of 250 ps          -718.36 ps at 4,527 endpoints
flat_spef_left_out  the last parasitics file    FAIL, cannot run, 18,019 of
                    is not read (``u_bank_7``   18,639 drivers with loads have
                    at the top)                 no parasitics
flat_scan_en_held   ``scan_en`` held at 1 by    FAIL, cannot run, no setup
                    case analysis               path from ``scan_en`` is timed
==================  ==========================  ==============================

Without the top's run, ``make flat-timing`` ends in ``FAIL, cannot run``
for the missing top netlist.

4.5 Limits
----------

Pulse width, minimum period, slew, capacitance and fanout are not checked
here, since each level's sign-off checks them. The TT corner is not run. A
net that crosses a partition boundary counts as annotated when either
level's file describes its part, so a file read for one side only is seen
on the inner nets, not on the boundary nets (1,124 for each instance).
Falling-edge registers are not measured and are reported as a problem
wherever they appear.

5 Bad cases
===========

Each check has been seen to fail on the bad inputs in ``tests/cases``,
one for every rule but fork, end and loop. A scan case is a layout edit that is sourced
after the layout is read and before the netlist is written. A reset case
is a patch to a copy of the RTL. ``make check-cases`` runs them all and
passes only when each check ends in ``FAIL`` (not ``cannot run``) with the
expected tag or output among its problems. The cases and the verdicts
last seen are listed below.

=====================  ================  ====================================
Case                   Expected          Verdict
=====================  ================  ====================================
scan_link_cut          cut               trf_bank FAIL, 13 problems, not
                                         simulated
scan_flop_off_chain    unchained         trf_bank FAIL, 1 problem
scan_long_chain        length            trf_bank FAIL, 3 problems, longest
                                         chain 1,434
scan_enable_low        shift             trf_bank FAIL, 9 problems, 269 of
                                         542 bits differ on chain 3
scan_clock_mix         clock             trf FAIL, 1 problem
scan_partition_swap    port              trf FAIL, 2 problems
scan_in_data           data              trf FAIL, 1 problem
reset_bank_rd_valid    ``rd_valid``      trf_bank_rtl FAIL, 4 unknown samples
reset_axi_bvalid       ``s_axi_bvalid``  trf_rtl FAIL, 277 unknown samples
=====================  ================  ====================================

In ``scan_link_cut`` the scan input of ``bank_rst_n`` is left open, and in
``scan_enable_low`` the scan enable of ``in_rd_valid`` is tied low, so it
loads its D input during shift. ``scan_in_data`` moves an input of a NAND2
gate onto the net of ``scan_in[70]``. ``scan_long_chain`` joins partition chains
0 to 2, which also leaves chains 1 and 2 without a flop.

6 Limits
========

The simulation is zero-delay, so shift timing is left to static timing in
the shift mode. The order of the flops along a chain is traced and
reported but only its length and inversion are verified by the flush.
Capture through the functional logic is not simulated. The reset check
holds every input idle, so no output is checked under traffic, and the
data and tag outputs are not checked.

7 Placed cells by class
=======================

7.1 Classes
-----------

``make cell-classes`` counts the placed cells in the DEFs of both levels
with ``scripts/cell_classes.py``, at ``3_place`` and ``6_final`` unless
other stages are given in ``CELL_CLASS_STAGES``. Each cell is put in the
first class whose rule it meets. The rules on the master are tried first,
then the names that synthesis gives, then the other names. The classes
are given below, where N stands for a number.

=====================  ====================================================
Class                  Rule
=====================  ====================================================
macros                 a master without the kit's standard-cell suffix
                       (the SRAMs and ``trf_bank``)
fill                   master ``FILLER*``
decap                  master ``DECAP*``
taps and endcaps       master ``TAPCELL*``, or name ``TAP_*`` or ``PHY_*``
spares                 name ``spare_i*``, tried before every other rule
revision ties          name ``u_regs.u_revision.*``, tried next
ties                   master ``TIEHI*`` or ``TIELO*``, or name ``tie*``
clock gates            master ``ICG*``
synthesis              name ``_N_``, or a register name that holds a ``$``
                       before its cell type
clock tree             ``clkbuf_*``, ``clkload*``, ``clk_trunk*``,
                       ``clk_tap*``
hold buffers           ``holdN``
repair buffers         ``rebufferN``, ``load_slewN``, ``max_lengthN``,
                       ``splitN``, ``placeN``, ``wireN``, ``inputN``,
                       ``outputN``
repair logic           ``remapN`` and ``cloneN``, gates that the timing
                       repair rebuilt or cloned
scan and port drivers  ``scan_out_buffer_*`` of the scan stitch and
                       ``port_driver_*`` of the port ties
other                  none of the above, counted and listed by name (the
                       first 10)
=====================  ====================================================

Four totals are printed under each table. Logic cells are all classes but
taps, spares, revision ties, fill, decap and macros, and the spares and
revision ties are totalled on their own. Standard cells add the taps and endcaps, and
the last total adds fill and decap as well. The table of all levels counts
the partition once for each of its instances in the top and leaves those
instances out of the macros. A component that is not placed is reported
and not counted. The script ends in ``cell_classes: FAIL, cannot run`` and
exits non-zero when a DEF is missing, a component cannot be parsed or the
components read differ from the count of the COMPONENTS line. The tables
are kept in ``build/trf_reports/cell_classes.txt``.

7.2 Results
-----------

The counts of the signed-off layouts of release 1.1 (runs bank 10 and trf
21) and of the recovered layouts (runs bank 11 and trf 24) are given
below. No cell fell in the other class.

=====================  ========  ========  ========  ========  ========  ========
Class                  trf_bank  trf_bank  trf       trf       all       all
                       bank 10   bank 11   trf 21    trf 24    trf 21    trf 24
=====================  ========  ========  ========  ========  ========  ========
synthesis              11,541    11,612    42,568    42,066    134,896   134,962
clock tree             168       176       451       611       1,795     2,019
clock gates            6         7         1,282     1,309     1,330     1,365
repair buffers         2,695     2,656     33,799    35,385    55,359    56,633
repair logic           76        0         418       1,196     1,026     1,196
scan and port drivers  8         8         0         0         64        64
hold buffers           2,418     1,872     3,854     2,026     23,198    17,002
ties                   0         0         2         2         2         2
logic cells            16,912    16,331    82,374    82,595    217,670   213,243
taps and endcaps       1,417     1,417     12,044    12,044    23,380    23,380
standard cells         18,329    17,748    94,418    94,639    241,050   236,623
fill                   8,640     8,313     59,469    59,104    128,589   125,608
decap                  18,878    18,933    214,830   214,655   365,854   366,119
with fill and decap    45,847    44,994    368,717   368,398   735,493   728,350
macros                 3         3         8         8         24        24
=====================  ========  ========  ========  ========  ========  ========

The recovered layouts hold 213,243 logic cells over all levels, 126% of
the specification's estimate of about 169,000 placed cells, against
217,670 (129%) in release 1.1 and the target of 195,000 (missed, see the
run record of run trf 24). The hold buffers fell from 23,198 to 17,002,
since the scan chains visit their clock leaves in turn and the write
request's minimum is that of the top's launch (runs bank 11 and trf 24),
while the top's repair buffers, which its placement puts in on the
placement estimate, rose by 1,586. Each of the partition's eight
instances counts in the all-level figures. The top's port driver is a
tie cell and is counted with the ties. Release 1.0's counts (run trf 19)
were 217,089 logic cells over all levels.

8 Room for the B0 change
========================

8.1 Design
----------

Revision B0 adds a loss counter and changes the grant logic inside the
arbiter loop, under 150 gates, to A0's routed top, with at most 3% of its
instances moved. A0's final layout must therefore keep at least 120 ps of
setup slack at SS on the arbiter loop, free placement room beside the
arbiter, and a margin on the top's port register skew, which sign-off
measured at 47.5 ps against 50 ps.

``make b0-room`` runs ``flow/trf/report_b0_room.tcl`` in the top's flow
settings on its final layout, with the SS parasitics of the sign-off run
(``TRF_B0_SPEF``, by default ``build/signoff/trf/parasitics/SS.spef``).
When ``TRF_B0_SPEF`` is empty, the layout is extracted with the kit's
rules instead. Timing uses the constraints saved with the layout, with
propagated clocks, at the slow corner. The log and the worst path are kept
in ``build/trf_reports``, and the targets are in ``tools/trf_reports.mk``.
A run takes about 10 s on two threads, and about 25 s with the extraction.

8.2 Figures and limits
----------------------

The three figures that are judged are given below with their limits. The
limits are set by ``TRF_B0_SLACK_LIMIT``, ``TRF_B0_GATES`` with
``TRF_B0_FLOPS``, and ``TRF_B0_SKEW_LIMIT``.

==================  ==============================================  =====================
Figure              Measure                                         Limit
==================  ==============================================  =====================
loop slack          worst setup slack at SS of a path from a        120 ps
                    register of the arbiter or a row generator,
                    through a grant gate, to a loop register
free room           site area in the arbiter's box less the area    150 gates and 8 flops
                    of its placed standard cells other than fill
                    and decap
port register skew  largest offset at SS of a port register's       45 ps
                    latency from the mean of all registers of its
                    clock
==================  ==============================================  =====================

The loop registers are the arbiter's 24 (``occupancy`` and ``is_full`` of
each bank) and the 96 generator registers that a grant loads (``active``,
``bank_row``, ``last``, ``row``, ``pool_row`` and ``bank_select`` of each
stream). Synthesis left the grant's gates without names, so they are found
as the gates in the fan-in of both an arbiter register and a loop register
of a generator. This leaves out the generators' row adders, whose sums the
grant only selects. The worst path between the registers without this
restriction, and the worst path through a grant gate from any startpoint,
are printed beside the judged figure.

The arbiter's cells are its registers and the gates in the fan-in of their
data pins. Their bounding box is grown by 10 um and clipped to the core,
and the sites of the rows that lie wholly inside it are counted, less any
hard blockage. Fill and decap can be removed, so their area counts as
free. Free area is given as a count of NAND2x1 gates (0.087 um2), and the
need is 150 NAND2x1 gates and 8 SDFHx1 flops, or 184 NAND2x1 in area.

The latency of a register is taken midway between its early and late
clock arrival. Port registers are those at the end of a path from an input
of the streams, tile ops, status or register port (``ld_*``, ``st_*``,
``opnd_*``, ``res_*``, ``tile_*``, ``sts_*``, ``s_axi_*``) and those in
the fan-in of such an output. The mean is taken over every register of the
clock at the top, the partitions aside, as sign-off takes it. The spread
of the port registers' latencies is printed as well but not judged.

The closing line is ``report_b0_room: PASS (FIGURES)`` or
``report_b0_room: FAIL, PROBLEMS (FIGURES)``, and the target exits
non-zero unless the report passes. A missing layout or parasitics file,
more than 1% of nets without parasitics, loop registers that are not found
or a log without a closing line ends in ``report_b0_room: FAIL, cannot
run``.

8.3 Results
-----------

The report was run with ``make b0-room`` and sign-off's SS parasitics on
the final layout of run trf 19, and it passes. The figures of run trf 11
are given beside them.

=================================  ======================  ======================  ===========
Figure                             Run trf 11              Run trf 19              Limit
=================================  ======================  ======================  ===========
loop slack                         +133.6 ps               +170.1 ps               120 ps
any path between loop registers    +103.3 ps               +170.1 ps               none
arbiter cells                      24 registers,           24 registers,           none
                                   239 gates               237 gates
site area of the box               5,035.1 um2             7,177.0 um2             none
placed cells, no fill or decap     1,708.5 um2 (33.9%)     2,531.6 um2 (35.3%)     none
free room                          38,027 NAND2x1          53,102 NAND2x1          184 NAND2x1
port register skew, clk            47.7 ps                 27.3 ps                 45 ps
port register skew, aclk           0.6 ps                  1.7 ps                  45 ps
=================================  ======================  ======================  ===========

The closing line reads::

    report_b0_room: PASS (loop slack 170.1 ps, room 53102 of 184 gates, skew 27.3 ps)

The worst loop path of run trf 19 starts at a chase register of stream 1's
generator and ends at its ``pool_row[7]``. The farthest port register of
``clk`` is ``u_res_port.slot_1[493]``, 27.3 ps from a mean of 489.7 ps,
and the port registers lie 476.7 to 517.1 ps at SS. Both figures moved
with the clock distribution of runs trf 13 to 18, which lines the taps up
on the routed layout, and not with a change of placement or repair aimed
at the loop.

8.4 Bad cases
-------------

``make b0-room-case`` runs the report on the final layout with each
setting below, the other limits eased so that only the case's own figure
can fail. It passes only when each run ends in ``FAIL`` with the expected
problem. The verdicts last seen, on the layout of run trf 19, are listed
below.

==========  ====================================  =============================
Case        Setting                               Verdict
==========  ====================================  =============================
b0_slack    ``TRF_B0_SLACK_LIMIT=10000``          FAIL, loop slack 170.1 ps
                                                  under 10000 ps
b0_room     ``TRF_B0_GATES=100000``               FAIL, free room 53102 gates
                                                  under 100034
b0_skew     ``TRF_B0_SKEW_LIMIT=1``               FAIL, port register skew
                                                  27.3 ps over 1 ps
b0_no_spef  ``TRF_B0_SPEF`` names a missing file  FAIL, cannot run: no
                                                  parasitics
==========  ====================================  =============================

8.5 Limits
----------

Only setup at SS is judged. Hold at FF, the hold buffers on the loop paths
and the 3% limit on moved instances are not checked. The room is an area
and takes no account of routing congestion or of where the free sites lie
in the box. The grant gates are found from the fan-in cones, so a gate
that the grant shares with other logic counts as a grant gate. The timing
uses the flow's saved constraints rather than sign-off's.

9 Spare reach
=============

``make spare-reach`` measures, with ``scripts/spare_reach.py``, the
Manhattan distance from every placed cell of the final DEF of each level
to the centre of its nearest spare island (the mean place of the island's
cells), leaving out fill, decap, taps, the spares and the revision ties.
It prints the mean, the 95th percentile and the worst cell, for all cells
and for each instance pattern given with ``--group`` (the top's arbiter,
register block and AXI4-Lite slave), and passes when the worst lies
within the limit of 32 um (the pitch of 30 um and 2 um for
legalization, design plan, section 9.2). It fails on fewer islands than
``--min-islands`` (4), and it cannot run on a missing DEF, an unplaced or
unparsed component, or a component count that differs from the
COMPONENTS line.

With a limit of 10 um the check failed on the partition of run bank 12
(worst 30.2 um). On the layouts of release 1.5 it passes on the partition
(worst 30.2 um), on the top as a whole (80,914 cells, worst 31.1 um) and
on the top's three register groups (worst 4.6, 22.4 and 17.5 um, run trf
29).
