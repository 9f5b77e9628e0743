.. ==========================================================================
.. flow.rst             implementation flow of the bank partition
.. ==========================================================================

=======================================
Majorca-TRF bank partition flow
=======================================

1 Design
========

The bank partition ``trf_bank`` is synthesized, floorplanned and placed
once and instantiated eight times by the top. The flow takes the RTL of
the partition to a routed database, a GDS and the timing views of the
top, at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF), with
full scan and the kit's clock gates. It uses the ORFS makefile and its
stage scripts, with the partition's own constraints, floorplan, pin, power
grid and scan scripts under ``flow/``. The tools and the make targets are
listed in the document "Implementation flow tools".

The stages and their saved results are given below. Every stage writes an
``.odb`` and a ``.def`` to ``build/trf_bank/results`` and reruns only when
the content of one of its inputs has changed.

=========================  =============================================
Stage                      Work
=========================  =============================================
synthesis                  RTL to gates at SS, three flavours
1_synth                    netlist read into the database
2_1_floorplan              die, rows, tracks, flop swap to scan flops,
                           pin bands
2_2_floorplan_macro        SRAMs placed by query
2_3_floorplan_tapcell      rows cut round the SRAMs, taps
2_4_floorplan_pdn          power grid
3_1 to 3_3                 global placement, pins, global placement with
                           pins, spare islands, scan stitch by location
3_4_place_resized          repair of slew, capacitance and fanout
3_5_place_dp               legal placement
4_1_cts                    clock tree, SDC read again against the tree,
                           setup and hold repair
5_1_grt to 5_3_fillcell    global route with repair, detailed route,
                           fill cells
5_4_eco                    extraction, hold repair with only new and
                           resized cells moving, route again
6_final                    density fill, extraction, final report, GDS
views                      LEF abstract and Liberty at SS, TT and FF
=========================  =============================================

2 Constraints
=============

2.1 Modes
---------

``constraints/trf_bank.sdc`` serves every mode. The mode comes from
``SIGNOFF_MODE``, which sign-off sets. Synthesis and layout leave it unset
and get the flow mode, in which ``scan_en`` is free, so that the chain
paths are timed at the functional period and get hold repair.

The modes are given below.

=======  =========  ===================  =================================
Mode     Period     ``scan_en``          Port budgets
=======  =========  ===================  =================================
func     1,000 ps   0 by case analysis   section 2.2
shift    10,000 ps  free                 2,000 ps outside on every port
flow     1,000 ps   free                 as func
=======  =========  ===================  =================================

Every mode has the specification's uncertainty (30 ps setup, 8 ps hold),
a 5% derate early and late on cells and nets, and a further 10% on the
SRAMs, whose views are typical only. Every input is driven by
BUFx4_ASAP7_75t_R and every output carries 5 fF.

The clock path transition is limited to 85 ps, and the tree is built to
that limit at SS (the design review, finding R5). The SS to TT slew ratio
of the tree's buffers is 1.56, so 85 ps at SS reads about 55 ps at TT,
inside the 60 ps limit on register clock pins. On the final layout the
worst pin of the clock network reads 74.9 ps at SS, and the worst register
clock pin 41.9 ps at TT.

``constraints/trf_bank_views.sdc`` reads the same file without the port
drivers, for the partition's timing views, because the timing model counts
a port's driving cell into every arc and the top would count it twice.

2.2 Port budgets
----------------

Requests are driven in cycle g+1 from the top's request and write bus
registers and are captured at edge g+2. The returned row leaves the output
register in cycle g+5 for the top's 8:1 select and port register. Each
budget counts from the mean clock arrival at the registers.

The outside share of each budget is derived below.

=====================  ========================================  ========
Ports                  Outside path                              Delay
=====================  ========================================  ========
``req_*``, ``rst_n``   clock to output 60, 2:1 select 30,        400 ps
                       175 um of buffered spine wire 230,
                       skew and spread 80
``rd_*``               300 um of buffered wire 300, three        530 ps
                       select levels 90, FIFO bypass 30,
                       setup 30, skew and spread 80
``scan_*``             half the period                           500 ps
=====================  ========================================  ========

The partition keeps 570 ps after uncertainty for an input to reach its
input register and 440 ps for a row to leave its output register. Both
registers stand at the spine edge.

The write request (``req_wr_*``) has a minimum delay of 15 ps, and every
other minimum delay is 0 ps. The write row is launched by a top register
and always passes the 2:1 write select and the spine's repeaters, so it
cannot reach the partition as early as the mean register arrival. At FF
its earliest bit reached a partition pin 29.3 ps after that partition's
mean register arrival in the top of release 1.1, with sign-off's
parasitics and early derate and without uncertainty or pessimism removal
(run trf 23). The read request and the reset copy come straight from a
register of the top that may stand at the pin, and keep 0 ps. With a
minimum of 0 ps the write input registers, which stand behind their clock
gate, took 1,078 hold buffers in each partition. The minimum is a
requirement on the top: the partition's FF view carries the hold arcs of
its inputs, and flat timing of both levels at SS and FF checks it for A0
and B0.

3 Floorplan
===========

3.1 Size
--------

The core is sized so that standard cells with taps and clock and repair
buffers, plus the SRAMs, fill 52% of it, at the default WQ_DEPTH of 2.
Clock buffers, hold buffers and timing repair add about 12% to the placed
cell area.

The derivation is given below.

=====================================  ===========  ======================
Item                                   Value        Basis
=====================================  ===========  ======================
two fakeram7_64x256                    3,112 um2    33.25 x 46.8 um each
one fakeram7_64x21                     62 um2       5.51 x 11.2 um
cells with scan flops and taps         2,395 um2    placed
cells after tree and repair            2,639 um2    routed, + 10.2%, with
                                                    10 ps of hold margin
core at 52%                            11,179 um2   (3,174 + 2,639) / 0.52
core, 277 rows by 2,770 sites          149.58 x     11,187 um2, 2.0:1,
                                       74.79 um     52.4% when routed with
                                                    15 ps of hold margin
die, 1.08 um margin                    151.74 x
                                       76.95 um
=====================================  ===========  ======================

At WQ_DEPTH 3 the routed cells grow to about 2,920 um2 and the
utilization to about 54%. The sizing runs are recorded as runs bank 06
and bank 08 of the run table.

3.2 Macros
----------

``flow/macro_place.tcl`` finds the SRAMs by master name and places them
flush with the core's west and south edges. The two data SRAMs face each
other across the ECC column, whose 40 um between the pin edges hold the
encoder and syndrome trees (the design review, finding R6). The check
SRAM closes the column's south end, so that the column opens north into
the logic rows.

The placements are given below, with the core's lower left corner at
(1.08, 1.08) um.

========================  ===============  ======  ==================  ==========
Instance                  Master           Orient  Lower left (um)     Pin edge
========================  ===============  ======  ==================  ==========
``u_sram_high.u_macro``   fakeram7_64x256  MY      (1.080, 1.104)      east
``u_sram_check.u_macro``  fakeram7_64x21   MY      (51.575, 1.104)     east
``u_sram_low.u_macro``    fakeram7_64x256  R0      (74.330, 1.104)     west
========================  ===============  ======  ==================  ==========

The placed partition is shown below, with the spine edge to the east.

.. image:: images/trf_bank_place.png
   :width: 600

The pair and the column take 106.5 um of the 149.58 um width, which leaves
43.1 um beside the spine edge for the input register, the queue and the
output register, and 26 um of rows above the SRAMs over the full width.
Rows keep 2 um clear of every SRAM. The check SRAM leaves 15.2 um of rows
on each side within the column, above the 14 um under which a row gets no
tap. Taps stand every 25 um, so every cell lies within 12.5 um of one.

3.3 Pins
--------

All 1,124 signal pins lie on the east edge, which faces the spine. They
are horizontal, on M4 and M6, at least two tracks apart. The edge is cut
into three bands by ``flow/io_constraints.tcl``.

=========  ==================  ===========================================
Band       Share of the edge   Pins
=========  ==================  ===========================================
south      0 to 45%            ``rd_data``, 512
middle     45 to 55%           clock, reset, scan, requests, read status
north      55 to 100%          ``req_wr_data``, 512
=========  ==================  ===========================================

Each data band interleaves bit i with bit 256 + i, in ordered groups of 64
pins, so that a pin stands level with the same bit of both data SRAMs.
The placer keeps each group on one layer. A 34.6 um band holds five
groups on M4 (6.1 um each) and four on M6 (8.2 um each), for the eight
groups that it needs.

3.4 Power grid
--------------

The grid of ``flow/pdn.tcl`` is given below. Signals route on M2 to M6,
and the supply pins are the M6 straps, where the top joins them from M7.

=======  =========  ==========  =====================================
Layer    Width      Pitch       Use
=======  =========  ==========  =====================================
M1, M2   0.018 um   0.54 um     rails, with the cell rows
M5       0.120 um   2.7 um      vertical straps, over the SRAMs too
M6       0.288 um   2.7 um      horizontal straps and supply pins
=======  =========  ==========  =====================================

The SRAMs' supplies are horizontal M4 stripes across each macro, and every
M5 strap that crosses a macro drops vias onto them. The 2.7 um pitch puts
two strap pairs over the 5.51 um check SRAM. The partition's share of the
static drop is 1.0% a rail. The flow's own analysis (SS, default activity,
fed at the M6 pins) reads 1.13% on VDD and 1.17% on VSS, with the worst
drop over the ECC column just north of the check SRAM. That estimate moves
by some tenths of a point from one placement to the next (run bank 05).
Sign-off's figure at the workload's power, with its own resistances, is
given in section 9.

4 Synthesis
===========

``tools/synth.tcl`` maps to the slow corner of the RVT, LVT and SLVT
libraries, with the SRAMs' typical views last. Registers keep their names
and polarity, and equal or constant registers are kept, so that every RTL
register has its flop for the equivalence checks. The kit's ICG is kept as
the RTL places it. The smallest cells (``*xp*``, ``*x1p*``), scan flops,
clock gates and DFFHQx4, which has no scan twin, are not used.

The cell counts at each queue depth are given below, against the
specification's estimate of 19,000 at WQ_DEPTH 2 and about 1,500 cells an
entry. Counts include the three SRAMs.

==========  ======  =========  ===============  ============
WQ_DEPTH    Cells   Registers  Cell area (um2)  Per entry
==========  ======  =========  ===============  ============
1           11,109  2,730      1,662
2           11,648  3,274      1,890            539
3           12,697  3,818      2,075            1,049
==========  ======  =========  ===============  ============

The partition comes out at 61% of the estimate. The registers are 28% of
the cells, and an entry costs 544 registers and their select logic. The
SLVT share at WQ_DEPTH 2 is 0.7% after synthesis and 2.7% after routing,
against the limit of 32%.

5 Scan
======

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQNxN by the
SDFHxN of the same flavour, with SE on ``scan_en``. Both have only QN, so
the function is kept and the chains invert at every stage.

After global placement, ``flow/scan_stitch.tcl`` stitches eight chains by
location. Chain k serves the k-th strip of flops from the south, in equal
counts, and runs west along the strip's lower half and back east along its
upper half, so that both ends lie near the scan pins. The RTL ties the scan
outputs low. The stitch removes the tie and drives each scan output from
the last flop through a buffer of its own, because that flop's output also
feeds functional logic. The partition has no synchronizer, so no chain can
end on one.

Before the stitch, ``flow/spares.tcl`` places the spare islands (design
plan, section 9) on a 30 um grid over the rows, with more wherever a free
place of a row lies further than 30 um from every island, tried on a 2 um
lattice. The partition holds 17 islands (4 on the grid and 13 for reach,
beside the SRAMs and along the south edge), 357 cells with 17 spare
flops. Gates and ties are dont_touch and the stitch's removal of unloaded
cells skips them. The spare flops are clocked from ``clk`` and stitched
with the rest.

The chains at WQ_DEPTH 2 hold 407 to 412 flops each, 3,291 in all with
the spare flops, against the limit of 1,000 (472 to 478 at WQ_DEPTH 3
without spares).

Once the tree is built, ``flow/scan_reorder.tcl`` reorders each chain by
clock leaf, ahead of the tree stage's repair. A chain keeps its flops, its
first net and its last flop, and visits its leaves one after another in
the order in which it first reached them, so that most shift paths share
their clock up to the leaf and keep its pessimism removal. Stitched by
place alone, chain neighbours under different clock gates took about
1,000 hold buffers on scan inputs (run trf 23), and after the reorder 169
(run bank 11).

6 Clock tree and routing
========================

The tree is built by the layout tool's own builder from the clock port. It
aims at 60 ps at SS on placement wires, with leaf clusters of at most 30
pins and 20 um across, which leaves room under the SDC's 85 ps for the
routed clock nets (run bank 07). The SRAMs stay on the register tree, which
balances them with the flops (run bank 04). After the tree,
``flow/cts_post.tcl`` reads the source SDC again with ``clock_tree_built``
set, so that the port budgets count from the mean arrival at the registers,
and repairs setup and hold. Hold is repaired to 15 ps, because hold inside
a partition reads 4 to 6 ps worse in flat timing of the top than alone.
Timing repair after global routing and the detailed router run as the ORFS
stages have them.

A last stage (``flow/eco_hold.tcl``) extracts the routed layout, reads the
SDC against that extraction and repairs hold to 15 ps, with every
unchanged cell held while the new ones are legalized and their nets
routed again. With the spare islands in place, sign-off read hold at FF
at +5.3 ps on a scan path between two gated branches, where the tree
stage had read +15.0 ps, and the extraction of the routed layout read
+5.9 ps (run bank 12). The stage added 591 hold buffers and resized 720
cells, and left +19.8 ps on its own extraction.

The same stage first sizes up the tree's far-reaching buffers. The
builder aims only at the registers' clock pins, and gave the ungated
trunk net to the leaves of the spare flops at the south edge a BUFx6f
over 158 um of routed wire, whose far leaf buffers read 105.5 ps of slew
at SS against the 85 ps limit (run bank 12). Every tree buffer that
drives only other tree cells, one of them more than 40 um away
(``CLOCK_FAR_SPAN``), takes the BUFx24 that the gated branches' nets of
that reach already have, and is legalized and routed again with the hold
buffers; seven were sized up, and the worst clock slew fell to 81.2 ps on
the flow's extraction (run bank 13). Sized up at the tree stage instead,
the placement and routes after it changed, and detours of 250 to 300 um
along the south edge, between cells 40 to 90 um apart, broke the cells'
slew limit on 39 signal pins in sign-off. The stage also repairs slew
and capacitance on its extraction before hold, and reports what is left.

The tree and routing figures of the final layout are given below.

============================  ==========================================
Figure                        Value
============================  ==========================================
clock latency at registers    219 ps (sign-off, mean)
skew at registers             37 ps (sign-off)
clock network slew            74.9 ps at SS, 57.1 ps at TT, 49.6 ps at
                              FF, at leaf buffers behind clock gates
register clock pin slew       41.9 ps at TT, against the 60 ps limit
detailed route violations     0
============================  ==========================================

7 Views
=======

``make bank-views`` writes ``build/trf_bank/views/trf_bank.lef`` and one
Liberty model a corner (``trf_bank_SS.lib``, ``trf_bank_TT.lib``,
``trf_bank_FF.lib``), each in a session of its own with only that
corner's libraries loaded. The views are written from the routed and
extracted layout with the views SDC, with scan free, so that the models
hold the chain arcs for the shift mode too.

8 Checks
========

The checks of the flow are given below. Each is seen to fail on its bad
case (``make bank-check-cases`` runs those in ``tests/cases``).

=========================  ===========================================  ==============================
Check                      Rule                                         Bad case
=========================  ===========================================  ==============================
``bank-check-floorplan``   macros fixed, inside the core, on grid,      ``bank_macro_overlap.tcl``
                           apart; every supply pin on its net; both
                           grids connected
``bank-check-gp``          as above, plus no SDC name that matches      ``bank_sdc_unmatched.sdc``,
                           nothing and no unconstrained endpoint        ``bank_sdc_unconstrained.sdc``,
                                                                        ``bank_supply_open.tcl``
``bank-eqcheck``           the netlist of global placement equals the   a swapped gate, by hand
                           RTL, with ``scan_en`` at 0 and the scan
                           outputs off both
``check_floorplan.py``     utilization 49 to 55% once routed (from      ``bank_floorplan_flipped.def``
                           global placement with the measured 12%
                           growth), 1.8 to 2.2:1,
                           rows and cells clear of the 2 um keep-outs,
                           signal pins on the east edge on M4 and M6,
                           supply pins on M6, SRAMs face to face with
                           a 38 to 42 um column and the check SRAM at
                           its end, routing on M2 to M6, eight chains
                           of at most 1,000 flops from ``scan_in[k]``
                           to ``scan_out[k]``
``slvt_share.py``          SLVT at most 32% of the cells                ``slvt_heavy.v``
``check_clock_slew.tcl``   slew at every pin of the clock network,      the routed layout against a
                           traced from each clock port through          20 ps limit
                           buffers and gates, under the SDC's 85 ps at
                           SS, TT and FF in func and shift
=========================  ===========================================  ==============================

``make bank-clock-slew`` runs the clock slew check at the three corners and
both modes, one session each, on the parasitics that the sign-off run
extracted for each corner. The worst slew is 73.8 ps at SS, 56.5 ps at TT
and 50.2 ps at FF, the same in both modes, and ``make
bank-clock-slew-case`` sees a 20 ps limit refused. The check fails a func
run that leaves any clock pin untimed, and a shift run reports its
untimed pins only.

The stop rules read the source SDC, not the flow's written copy, which
holds only the objects that were found. The grid's connectivity is judged
on the floorplan, because it needs the cells on their rows.

9 Results
=========

The results at WQ_DEPTH 2 are given below. Setup is timed at SS and hold
at FF, with the derates and the uncertainty. Placed figures have ideal
clocks and estimated parasitics, and final ones the tree and extracted
parasitics.

======================  ==================  ==================
Figure                  3_place             6_final
======================  ==================  ==================
setup WNS, TNS          +52.2 ps, 0 ps      +17.9 ps, 0 ps
hold WNS                before repair       +10.3 ps
utilization             49.8%               52.4%
cell area               2,395 um2           2,690 um2
SLVT share                                  2.7% of 16,912
route violations                            0
static drop (flow)                          1.13% VDD, 1.17% VSS
equivalence             proved at global
                        placement
======================  ==================  ==================

Sign-off's timing, layout, deck and logic groups were run on the final
layout.
They pass, and their figures are given below. Paths and power through the
SRAMs rest on their typical views and are estimates.

==========================  =================================
Sign-off figure             Value
==========================  =================================
setup slack, func SS        +31.8 ps
hold slack, func FF         +10.1 ps
setup slack, shift SS       +7,583 ps
clock latency, skew         219 ps, 37 ps
port skew                   18.2 ps
register clock slew (TT)    41.9 ps
power at the workload       20.6 mW (17.4 mW in the SRAMs)
static drop                 0.55%, against 1.0%
utilization                 52.4%
placed cells                16,912
router violations           0
==========================  =================================

The worst paths drain the queue into the check SRAM. A valid bit selects
the head slot for 533 bits (fanout 55 behind its buffer), the encoder
folds 257 bits into nine check bits, the injected flips are applied and
the word is written, with 17.9 ps to spare at SS. No path needs a change
of the RTL.

10 Sign-off runs
================

The sign-off groups that were run on the final layout of the partition are
given below. The runs used a configuration with the partition's port
budgets of section 2.2 as ``[[timing.port]]`` entries, which the locked
limits of the partition do not give.

==================  =======  =============================================
Group               Result   Note
==================  =======  =============================================
timing              pass     slack, clocks, electrical, SDC, constraints,
                             exceptions, corners, parasitics
layout              pass     placement, macros, grid, routing, power, drop
                             (the kit has no antenna rules)
decks               pass     DRC, and LVS of metal and vias to the cells'
                             pins with the SRAMs as their LEF pins
logic               pass     size, structure, equivalence, crossings and
                             the register check of the synthesized
                             netlist, with ``scan_en`` at 0. Of the
                             register check's 10,924 points, 36 rest on
                             random cycles, not on a proof
function            not run  bench, coverage and mutants
==================  =======  =============================================
