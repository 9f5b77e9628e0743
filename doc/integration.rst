.. ==========================================================================
.. integration.rst      use of the trf block in the core
.. ==========================================================================

==============================
Majorca-TRF integration notes
==============================

1 Design
========

Majorca-TRF (module ``trf``) is handed to chip integration as one hard
block of 488.484 x 351.540 um, one per core, with its eight bank partitions
merged in. The core sees its ports, the pins on the four die edges, the
supply wires on M7, the M7 tracks left to the core's buses and the timing
views described here. Its ports, registers and cycle behaviour are those
of the interface definition, and its floorplan and clocking are those of
the design plan.

Revision A0 is the block as frozen. Its final layout is that of run
trf 18, which ``make signoff`` rebuilt from a clean checkout as run trf 19
with an identical ``6_final.def`` (same MD5 sum), and signed off in full
(section 11). The views of section 2 were written from run trf 18's build,
and the sign-off and check figures come from run trf 19. Revision B0
changes the bank arbitration for the store stream (section 10) and nothing
that the core wires to.

2 Views
=======

2.1 Files
---------

The views of a revision are built by ``make handoff`` from its routed top
into ``build/handoff/REVISION``. ``HANDOFF_REVISION`` names the revision
(A0 by default) and ``HANDOFF_LAYOUT`` the folder of its routed top
(``build/trf`` by default). A0's views were built with ``make handoff
HANDOFF_REVISION=A0`` from the final layout of run trf 18. Their files and
sizes, as listed in ``summary.txt``, are given below.

==================  ========  ==================================================
File                Size      Content
==================  ========  ==================================================
``trf.gds``         214.6 MB  layout with the partitions' own merged in, the
                              SRAMs as empty stubs
``trf.lef``         477.0 kB  abstract: pins, supply wires, M1 to M6 blocked,
                              M7 blocked but for the reserved tracks
``trf.v``           9.7 MB    gate netlist, partitions as black boxes
``trf_bank.v``      1.8 MB    gate netlist of the signed-off partition
``trf_SS.lib``      6.0 MB    timing model at SS, and likewise at TT and FF
``trf_SS.spef``     288.6 MB  extracted wires of the top, and likewise at TT
                              and FF
``trf_func.sdc``    1.0 MB    constraints of the functional mode
``trf_shift.sdc``   1.0 MB    constraints of the scan shift mode
``trf_pins.csv``    93.6 kB   pin edges, layers and order (section 5)
``summary.txt``               sizes, session times, clock figures, pin
                              counts and reference registers
==================  ========  ==================================================

The corners are those of the kit's libraries, given below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

2.2 How the views are written
-----------------------------

Each corner's model and wires are written in a session of their own, with
only that corner's libraries and the partition's view of that corner
loaded. The session extracts the routed layout with the kit's rules, reads
the extraction back, and writes the model with the constraints of the
flow mode, in which both clocks run at their functional periods and
``scan_en`` is free. The models therefore hold the functional arcs and the
scan arcs together, and the core selects the mode with ``scan_en`` in its
own constraints. The constraints of the models leave out the input
drivers, which the model would otherwise count into every arc, and time
setup from ``scan_en`` and ``scan_in`` as well, which the flow mode leaves
out. The model writer sets the derates aside, so the models' arcs carry
no derate, and the core's own derates apply to them. Times are in ps
and loads in fF. For A0 a corner's session took 34 s at SS, 42 s at TT
and 38 s at FF on two threads.

One set of extraction rules serves every corner, so the three SPEF files
of A0 agree but for 15 to 18 values, none of which differs by more than
0.4%. The SDC of each mode is written from a session at SS with its
extraction read, so that the port budgets name their reference register
(section 4). The abstract, the netlist and the constraints are written
from the same layout database as the models. Every model and the pin order
hold the same 2,398 signal pins.

3 Clocks
========

3.1 Clocks at the ports
-----------------------

``clk`` and ``aclk`` enter on the south edge. ``aclk`` is ``clk`` divided
by two outside the block, and the rising edges of both must be aligned at
the block's ports. Paths between the two clocks are timed as ordinary
paths of one ``clk`` period. The clocks of each mode are given below.

=======  =========  =========  ==============  ======================
Mode     clk        aclk       ``scan_en``     Uncertainty
=======  =========  =========  ==============  ======================
func     1,000 ps   2,000 ps   low             30 ps setup, 8 ps hold
shift    10,000 ps  10,000 ps  high            30 ps setup, 8 ps hold
=======  =========  =========  ==============  ======================

The block's constraints limit the transition on its clock paths to
85 ps, so the core's clocks must reach the ports well inside that limit.

3.2 Distribution inside the block
---------------------------------

``clk`` drives a root buffer 2 um inside its south pin, and a trunk of
repeaters at most 100 um apart runs from there north to the spine's
centre. At the centre the trunk splits into a south and a north half, and
each half into two row nodes level with the rows of partitions, so that
every row node lies the same wire and cells from the pin. Each row node
drives a tap beside each of its two partitions' clock pins and the taps
of the spine's own registers in that row. The registers in the channels
between partitions have taps of their own, fed from the spine's centre by
runs of repeaters. Every clock gate is copied beside each group of at
most 12 of its registers, so that no gated branch runs a trunk of its
own.

The 103 ``aclk`` registers stand in the register block at the spine's
north end. Their single tap stands at the centre of those registers and is
fed from the south ``aclk`` pin by a run of repeaters. Delay cells ahead of
each tap line its registers up with the mean arrival of the top's ``clk``
registers, and the partitions' taps are lined up through the clock
insertion of their views (top-level flow, section 8.1).

The project's clock slew check found at most 74.5 ps at SS, 68.4 ps at TT
and 66.2 ps at FF on any clock-tree pin of the top, against the 85 ps
limit (run trf 19), with the worst pin on a repeater of a channel run.

3.3 Insertion
-------------

Each model's ``clk`` and ``aclk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs from the port to the earliest and latest
register clock pin, the partitions' internal insertion included. The mean
arrival at the top's own registers is the arrival from which the port
budgets count, and is taken with no driver on the clock port. The
insertion at input slews of 0, 25 and 50 ps and the mean arrival in the A0
views (run trf 18's layout) are given below, in ps.

======  ======  ================  ================  ================  ============
Corner  Clock   Insertion, 0 ps   Insertion, 25 ps  Insertion, 50 ps  Mean arrival
======  ======  ================  ================  ================  ============
SS      clk     429.9 to 507.0    439.1 to 516.2    447.4 to 524.5    475.3
SS      aclk    466.3 to 490.2    475.4 to 499.4    483.7 to 507.7    478.8
TT      clk     309.9 to 371.5    318.3 to 379.8    324.9 to 386.3    343.2
TT      aclk    334.2 to 351.7    342.6 to 360.0    349.2 to 366.6    343.1
FF      clk     241.4 to 293.5    248.4 to 300.5    252.9 to 305.0    268.0
FF      aclk    258.1 to 271.4    265.1 to 278.4    269.7 to 282.9    265.0
======  ======  ================  ================  ================  ============

The mean arrivals of ``aclk`` stand within 3.5 ps of those of ``clk`` at
every corner.

3.4 Clock arrival in the core
-----------------------------

The port budgets of section 4 assume that the core's registers at the
interface are clocked at the block's mean register arrival. The core's
tree must therefore reach the block's ``clk`` and ``aclk`` ports earlier
than those registers by the block's insertion, at every corner, which a
tree builder does when it balances the block's clock pins with the clock
tree path arcs of the models. The mean arrival of ``clk`` falls from
475.3 ps at SS to 268.0 ps at FF, so a balance made with fixed delay at
one corner leaves the difference as skew at the others.

4 Port budgets
==============

Each budget is the time outside the block, counted from the clock arrival
at a reference register of the block. The reference is the top's own
register nearest the mean arrival of its clock (section 3.3), and the
written constraints name it. In the A0 views it is
``u_opnd_return.g_entry[3].entry_word[28]$_DFF_P_`` for ``clk`` and
``u_axi.write_failed$_SDFF_PP0_`` for ``aclk``, in both modes. For an input
the budget is the latest arrival at the port after that clock edge, and
for an output the time that the core's path from the port to its register
may take, its setup included. The minimum delay is 0 ps on every port. An
input must therefore not change before the reference register's clock
edge, and an output is held only until that edge, so the core's capturing
register must need no hold beyond it. The budgets of the functional mode
are given below.

================================================  ======  ===========
Ports                                             Clock   Budget (ps)
================================================  ======  ===========
``ld_*``                                          clk     450
``st_*``                                          clk     500
``opnd_*``, ``res_*``                             clk     350
``tile_*``                                        clk     550
``sts_*``                                         clk     500
``rst_n``, ``scan_en``, ``scan_in[79:0]``,        clk     500
``scan_out[79:0]``
``s_axi_*``                                       aclk    900
``aresetn``, ``scan_in[80]``, ``scan_out[80]``    aclk    1,000
================================================  ======  ===========

In the shift mode every port has 2,000 ps outside the block. The block was
timed with each input driven by ``BUFx4_ASAP7_75t_R`` and each output
loaded with 5 fF, so the core's drivers must be no weaker and its loads
no heavier. Within these budgets, sign-off of run trf 19 left +16.4 ps
of setup at SS on the block's worst path, from ``st_ready`` into
``u_control.u_status.busy``, and +83.9 ps on its worst output
(``st_data[377]``).

The design plan holds the registers on port paths within 50 ps of their
clock's mean arrival. The figures of sign-off and of the flat timing
check of run trf 19 are given below.

=======================  ==================================================
Measure                  Result (run trf 19)
=======================  ==================================================
sign-off, ``clk``        3,544 port registers within 27.2 ps of the top's
                         mean at SS, 26.9 ps at TT, 28.0 ps at FF
sign-off, ``aclk``       90 port registers within 2.0 ps of the mean at
                         every corner
flat timing, ``clk``     port registers within 32.3 ps of the mean of all
                         registers at SS and 29.1 ps at FF, and each
                         partition's registers -15.8 to +0.7 ps from the
                         port registers' mean at SS
=======================  ==================================================

5 Pins
======

5.1 Edges and layers
--------------------

Every signal pin lies on the edge that the interface definition gives its
interface. The pins of each edge are counted below from the pin order,
which the final layout of run trf 19 follows.

=====  ==============================================  ======  ===========
Edge   Ports                                           Pins    Layers
=====  ==============================================  ======  ===========
west   ``ld_*`` and ``st_*``                           1,030   606 on M4,
                                                               424 on M6
east   ``res_*`` and ``opnd_*``                        1,030   616 on M4,
                                                               414 on M6
north  ``tile_*``, ``sts_*``, ``s_axi_*``              171     M5
south  ``clk``, ``aclk``, ``rst_n``, ``aresetn``,      167     M5
       ``scan_*``
=====  ==============================================  ======  ===========

A pin is 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6 and 0.024 x
0.084 um on M5, at the die edge (run trf 19). The north and south pins
lie between x = 161.772 um and x = 326.700 um, level with the spine. The
west and east pins spread over the whole edge in five slices, one for
each passage between the partitions, with the handshake and poison pins
level with the spine's centre (top-level flow, section 2.4). The clock and
reset pins, whose place matters to the core's trees, are given below with
their centres from the die's west edge.

===========  ===========
Port         x (um)
===========  ===========
``rst_n``    209.484
``scan_en``  222.060
``clk``      229.068
``aresetn``  242.604
``aclk``     244.140
===========  ===========

5.2 Pin order
-------------

``constraints/trf_pins.csv`` lists every signal pin with its direction,
edge, layer, order along the edge and offset in um. Order counts from 0 at
the south end of the west and east edges and at the west end of the north
and south edges. The file was written by ``make pin-order`` from the final
layout of run trf 12.

Since run trf 15 the top-level flow places every pin from this file once
the partitions are placed (top-level flow, section 2.3), so every layout
of the top follows it. ``make pin-order-check LAYOUT=FILE.def`` compares a
layout's pins with the file and fails on any pin whose direction, edge,
layer or order differs. The final layout of run trf 19 passes with all
2,398 pins in place and no offset moved, and ``make handoff`` copies the
file into the views only after the layout has passed that check. ``make
pin-order-case`` swaps ``ld_valid`` and ``st_valid`` in a copy of the pins
and passes only when the check refuses it.

6 Routing over the block
========================

The block uses M1 to M7 and has no shape above M7. M7 runs north and south
on tracks at x = 0.016 + 0.064 n um, and every third track from the first
(x = 0.016 + 0.192 k um, k = 0 to 2,544) is left to the core's own buses
over the whole die height, 2,545 tracks in all. The block's 44,397 M7
wires in the final layout of run trf 19 are all of minimum width and lie
on the other tracks. The floorplan check's layer and M7 rules pass on that
layout (top-level flow, section 9), and sign-off found no net above M7.

The abstract blocks M1 to M6 over the whole block and M7 everywhere except
a strip of 0.096 um centred on each reserved track, cut short by the die
edge at the first and last track. A core wire on a reserved track must be
of the minimum width of 0.032 um, which keeps the minimum spacing of
0.032 um to the block's wires on the tracks beside it (the design review,
finding R10).

7 Power
=======

The supply pins are minimum-width M7 wires on free tracks from
y = 1.071 um to y = 350.469 um, which also feed the partitions' M6 straps.
Their places are given below as centres.

======  =====  =================================================
Pin     Wires  Centres
======  =====  =================================================
VDD     90     x = 3.792 + 5.376 k um, k = 0 to 89
VSS     91     x = 1.104 + 5.376 k um, k = 0 to 90
======  =====  =================================================

The block's static IR-drop limit is 2% of each rail, shared as 1.0% in
the partitions and 1.0% in the top, counted at SS with ideal supplies on
the M7 pins (design plan, section 6). The drop in the core's grid up to
the pins is outside that limit. The figures of run trf 19's sign-off are
given below.

=============================  ============================================
Figure                         Value (run trf 19)
=============================  ============================================
drop in the top                0.43% on VDD (2.73 mV, at ``u_bank_0``),
                               0.45% on VSS (2.86 mV, at ``u_bank_4``)
drop in the partition          0.55% on VDD, 0.52% on VSS
power of the workload at SS    219.5 mW, of it 164.7 mW in the partitions
                               (20.59 mW each)
=============================  ============================================

8 Resets and start-up
=====================

Both resets are synchronous and active low. Their minimum lengths and the
cycle at which the ports open are given below. R is the first ``clk`` edge
that samples ``rst_n`` high after a reset (interface definition,
section 6).

=============  ===================  ===============================================
Reset          Held low at least    Ports
=============  ===================  ===============================================
``rst_n``      4 ``clk`` cycles     ``tile_ready``, ``ld_ready`` and ``res_ready``
                                    low until cycle R+72, and may rise from it
``aresetn``    2 ``aclk`` cycles    AWREADY, WREADY, ARREADY, BVALID and RVALID
                                    low while it is low and for the first
                                    ``aclk`` cycle after it
=============  ===================  ===============================================

No clk-domain port accepts a transfer before cycle R+72, while each
partition writes its 64 entries. Either reset may be given alone, and
its effect on the other domain is given in the interface definition,
section 6.3.

9 Scan
======

The block has 81 scan chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 63 each pass one partition chain (chain
k mod 8 of partition k div 8) between two top flops, chains 64 to 79 hold
the top's other ``clk`` flops and chain 80 its ``aclk`` flops. Every
chain holds flops of one clock, shifts on the rising edge and inverts at
every flop, since the scan flops have only an inverted output. In the
shift mode ``scan_en`` is high and both clocks run at 100 MHz, and in the
functional mode ``scan_en`` must be low. ICG clock gates take ``scan_en``
as their test enable, and the SRAMs are not scanned.

The scan shift check passed on the final layout of run trf 19 with 40,729
flops in 81 chains and a longest chain of 899 (project checks,
section 2.3). The floorplan check counts 14,537 flops in the top's chains
64 to 80, of 103 to 899 each, and its chain rule passes on that layout.
``scan_en`` reaches some 14,000 scan enables, so its setup arc to ``clk``
(1,330.0 ps at SS with both slews at 0 ps in the A0 views) is met only at
the shift period.

10 Revisions A0 and B0
======================

B0 differs from A0 in one rule of the bank arbitration, the store
priority of the interface definition, section 4.7. A store stream that has
requested a bank and not been granted in four cycles running, for
whatever reason, takes priority over operand reads on that bank until its
read is granted, and its count of such cycles clears only on a grant. A
full bank still grants nothing. An operand bank row is therefore granted
at most three cycles after its first request in B0, against one cycle in
A0, and a store bank row at most five cycles after its first request.
Rows still leave each stream in order.

B0 was made by a scripted ECO on A0's final routed top (run trf B0 01,
design plan, section 8): 65 cells added (31 in the arbiter, 31 in the
read data of ID, 3 flops), 28 removed, none of A0's cells moved or
resized, the partitions untouched. It keeps every port, pin, pin order
and the outline of A0, which its sign-off holds as frozen against A0's
final DEF, and the same constraints, so the port budgets and their
reference registers' clock are the same. Its three new flops sit on the
arbiter's clock leaf and in the top's scan chain 75, which holds 902
flops in B0; the chain count, scan ports and shift mode are A0's. ID reads
0x54524602 in B0.

B0's views were built by ``make handoff HANDOFF_REVISION=B0
HANDOFF_LAYOUT=build/trf_b0`` into ``build/handoff/B0``, with the same
files as A0's (section 2.1). Its figures differ from A0's by less than
the rounding of most tables here.

=================================  ======================  ======================
Figure                             A0 (run trf 19)         B0 (run trf B0 02)
=================================  ======================  ======================
mean register arrival of clk in    475.3, 343.2, 268.0 ps  475.4, 343.3, 268.0 ps
the views, SS, TT, FF
minimum period of clk, SS view     928.6 ps                930.6 ps
setup WNS, func, SS                +16.4 ps                +16.3 ps
hold WNS, func, FF                 +13.5 ps                +13.5 ps
port register skew, sign-off       28.0 ps                 28.0 ps
static drop, top share             0.45%                   0.45%
power, workload at SS              219.5 mW                219.5 mW
placed cells of the top            81,793                  81,830
flops in the top's chains          14,537                  14,540
=================================  ======================  ======================

The B0 figures come from run trf B0 02, which also ran the project's own
checks on B0's layout (scan shift, four-state reset, flat timing, clock
slew, SLVT share, floorplan rules, pin order), all passing.

11 Sign-off
===========

The release run of both revisions is run trf 20 (``make signoff`` from a
clean checkout of commit b5845c3), which rebuilt every layout bit for bit
and gave SIGNOFF PASS on the partition, A0 and B0 with the figures below.
``make signoff`` of run trf 19 rebuilt both levels from a clean checkout,
ran the sign-off command on the partition and on the top, and then ran
the project's checks on the final layouts. All eight steps passed. The
sign-off results of the top are given below.

=============================  ============================================
Figure                         Value (run trf 19)
=============================  ============================================
verdict, top                   PASS, 28 checks passed, not applicable:
                               lock, frozen, antenna, rebuilt, faults,
                               record
verdict, partition             PASS, 27 checks passed
setup WNS, func                +16.4 ps at SS, +135.1 ps at TT,
                               +198.9 ps at FF
hold WNS, func                 +33.6 ps at SS, +21.3 ps at TT, +13.5 ps
                               at FF
setup WNS, shift               +7,262.7 ps at SS
clock pin slew at TT           38.3 ps (limit 60 ps)
routing                        0 opens, 0 shorts, 0 router violations,
                               2.28 m of wire on M2 to M7
DRC, LVS                       pass, with the limits of section 12
=============================  ============================================

The project's own checks on the same layouts are given below.

=============================  ============================================
Check                          Result (run trf 19)
=============================  ============================================
scan shift, both levels        pass (section 9)
four-state reset, both         pass on the RTL and the synthesized netlist
levels                         of each level
flat timing                    pass, setup +22.77 ps at SS, hold +10.09 ps
                               at FF (clock figures in section 4)
clock slew                     pass, top as in section 3.2, partition
                               73.8 ps at SS
SLVT share                     3.6% of the top, 3.0% of all levels (limit
                               32%)
floorplan rules                pass on both final layouts
=============================  ============================================

12 Limits
=========

The SRAMs inside the partitions have a typical timing model only, which
the partition's constraints derate by 10% early and late at every corner.
The partition's views, the arcs of the top's models that pass through
them, and the flat timing of both levels rest on that estimate at SS and
FF. The IR drop counts 4 mW for each 64x256 SRAM and 0.6 mW for each
64x21, which are estimates too. The power comes from a simulation without
cell delays, so glitch power is left out.

Sign-off of run trf 19 puts the mean arrival of the top's ``clk``
registers at 489.8 ps at SS, 354.3 ps at TT and 277.1 ps at FF, 9.1 to
14.5 ps later than the A0 views (section 3.3). Sign-off drives the clock
ports through the constraints' BUFx4 driver, which the views leave out so
that the core's own driver is not counted twice, and the difference has
not been broken down further. Any part of it that the driver does not
account for would clock the core's interface registers that much earlier
than the budgets assume.

The A0 views have not been read back in a timing session, the models
were not compared with the flat block in a chip-level session, and the
abstract was not used by a router. The reference registers were picked at
SS alone, while sign-off picks one for each corner. The flat timing check
does not run the TT corner.

Sign-off compared the netlist with the RTL only with ``scan_en`` low, and
the scan path rests on the scan shift check. The kit has no LVS deck and
no antenna rules, so LVS traced the GDS's metal and vias to the cells'
pins without extracting devices, not inside the partitions, and no
antenna check was run. The DRC deck ran on 353 of the die's 1,764 windows,
and 205,027 markers in 11 rules that stock blocks also break were not
judged. The same holds for B0, whose sign-off ran the same checks with
the same notes (run trf B0 02).
