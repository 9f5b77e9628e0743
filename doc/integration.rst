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

Revision A0 is the block as frozen at commit 8d61217, with the load skid
of three beats (design plan, section 7.1). Its final layout is that of
run trf 21, which was signed off in full with its figures recorded
(section 11). The views of section 2 were written from run trf 21's build,
and the sign-off and check figures come from run trf 21. Release 1.0 (run
trf 20, commit b5845c3) held the first frozen A0, with a load skid of two
beats, and its figures are in that run's record. Revision B0 changes the
bank arbitration for the store stream (section 10) and nothing that the
core wires to.

2 Views
=======

2.1 Files
---------

The views of a revision are built by ``make handoff`` from its routed top
into ``build/handoff/REVISION``. ``HANDOFF_REVISION`` names the revision
(A0 by default) and ``HANDOFF_LAYOUT`` the folder of its routed top
(``build/trf`` by default). A0's views were built with ``make handoff
HANDOFF_REVISION=A0`` from the final layout of run trf 21. Their files and
sizes, as listed in ``summary.txt``, are given below.

==================  ========  ==================================================
File                Size      Content
==================  ========  ==================================================
``trf.gds``         216.1 MB  layout with the partitions' own merged in, the
                              SRAMs as empty stubs
``trf.lef``         477.0 kB  abstract: pins, supply wires, M1 to M6 blocked,
                              M7 blocked but for the reserved tracks
``trf.v``           9.9 MB    gate netlist, partitions as black boxes
``trf_bank.v``      1.8 MB    gate netlist of the signed-off partition
``trf_SS.lib``      6.0 MB    timing model at SS, and likewise at TT and FF
``trf_SS.spef``     288.2 MB  extracted wires of the top, and likewise at TT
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

The project's clock slew check found at most 76.1 ps at SS, 63.5 ps at TT
and 59.3 ps at FF on any clock-tree pin of the top, against the 85 ps
limit (run trf 21), with the worst pin on a leaf buffer of the spine's
first band.

3.3 Insertion
-------------

Each model's ``clk`` and ``aclk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs from the port to the earliest and latest
register clock pin, the partitions' internal insertion included. The mean
arrival at the top's own registers is the arrival from which the port
budgets count, and is taken with no driver on the clock port. The
insertion at input slews of 0, 25 and 50 ps and the mean arrival in the A0
views (run trf 21's layout) are given below, in ps.

======  ======  ================  ================  ================  ============
Corner  Clock   Insertion, 0 ps   Insertion, 25 ps  Insertion, 50 ps  Mean arrival
======  ======  ================  ================  ================  ============
SS      clk     425.8 to 506.5    434.9 to 515.7    443.3 to 524.0    463.6
SS      aclk    453.2 to 474.6    462.4 to 483.8    470.7 to 492.1    464.0
TT      clk     306.9 to 367.0    315.2 to 375.3    321.8 to 381.8    333.7
TT      aclk    330.1 to 347.4    338.5 to 355.8    345.1 to 362.4    338.1
FF      clk     238.8 to 288.8    245.8 to 295.8    250.3 to 300.3    259.8
FF      aclk    259.7 to 273.3    266.7 to 280.2    271.3 to 284.8    265.9
======  ======  ================  ================  ================  ============

The mean arrivals of ``aclk`` stand within 6.1 ps of those of ``clk`` at
every corner.

3.4 Clock arrival in the core
-----------------------------

The port budgets of section 4 assume that the core's registers at the
interface are clocked at the block's mean register arrival. The core's
tree must therefore reach the block's ``clk`` and ``aclk`` ports earlier
than those registers by the block's insertion, at every corner, which a
tree builder does when it balances the block's clock pins with the clock
tree path arcs of the models. The mean arrival of ``clk`` falls from
463.6 ps at SS to 259.8 ps at FF, so a balance made with fixed delay at
one corner leaves the difference as skew at the others.

4 Port budgets
==============

Each budget is the time outside the block, counted from the clock arrival
at a reference register of the block. The reference is the top's own
register nearest the mean arrival of its clock (section 3.3), and the
written constraints name it. In the A0 views it is
``u_opnd_return.g_entry[1].entry_word[366]$_DFF_P_`` for ``clk`` and
``u_axi.read_addr[0]$_DFFE_PP_`` for ``aclk``, in both modes. For an input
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
no heavier. Within these budgets, sign-off of run trf 21 left +6.3 ps of
setup at SS on the block's worst path, from ``st_ready`` into the store
port register ``u_st_return.head_word[498]``, and +79.8 ps on its worst
output (``st_data[177]``).

The design plan holds the registers on port paths within 50 ps of their
clock's mean arrival. The figures of sign-off and of the flat timing
check of run trf 21 are given below.

=======================  ==================================================
Measure                  Result (run trf 21)
=======================  ==================================================
sign-off, ``clk``        4,058 port registers within 30.6 ps of the top's
                         mean at SS, 29.3 ps at TT, 25.5 ps at FF
sign-off, ``aclk``       90 port registers within 1.0 ps of the mean at
                         every corner
flat timing, ``clk``     port registers within 27.9 ps of the mean of all
                         registers at SS and 21.5 ps at FF, and each
                         partition's registers -5.2 to +16.7 ps from the
                         port registers' mean at SS
=======================  ==================================================

5 Pins
======

5.1 Edges and layers
--------------------

Every signal pin lies on the edge that the interface definition gives its
interface. The pins of each edge are counted below from the pin order,
which the final layout of run trf 21 follows.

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
0.084 um on M5, at the die edge (run trf 21). The north and south pins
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
layer or order differs. The final layout of run trf 21 passes with all
2,398 pins in place and no offset moved, and ``make handoff`` copies the
file into the views only after the layout has passed that check. ``make
pin-order-case`` swaps ``ld_valid`` and ``st_valid`` in a copy of the pins
and passes only when the check refuses it.

6 Routing over the block
========================

The block uses M1 to M7 and has no shape above M7. M7 runs north and south
on tracks at x = 0.016 + 0.064 n um, and every third track from the first
(x = 0.016 + 0.192 k um, k = 0 to 2,544) is left to the core's own buses
over the whole die height, 2,545 tracks in all. The block's 43,686 M7
wires in the final layout of run trf 21 are all of minimum width and lie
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
the pins is outside that limit. The figures of run trf 21's sign-off are
given below.

=============================  ============================================
Figure                         Value (run trf 21)
=============================  ============================================
drop in the top                0.44% on VDD (2.75 mV), 0.48% on VSS
                               (3.04 mV), both at a clock buffer of the
                               spine's first band
drop in the partition          0.55% on VDD, 0.52% on VSS (run bank 09)
power of the workload at SS    218.4 mW, of it 164.8 mW in the partitions
                               (20.60 mW each)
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
                                    low until cycle R+72, and from it as the
                                    interface definition's section 4 gives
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

The scan shift check passed on the final layout of run trf 21 with 41,244
flops in 81 chains and a longest chain of 931 (project checks,
section 2.3). The floorplan check counts 15,052 flops in the top's chains
64 to 80, of 103 to 931 each, and its chain rule passes on that layout.
``scan_en`` reaches some 15,000 scan enables, so its setup arc to ``clk``
(1,843.4 ps at SS with both slews at 0 ps in the A0 views) is met only at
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

B0 was made by a scripted ECO on A0's final routed top (run trf B0 03,
design plan, section 8): 81 cells added, 30 removed, none of A0's cells
moved and one resized, the partitions untouched. It keeps every port, pin,
pin order and the outline of A0, which its sign-off holds as frozen
against A0's final DEF, and the same constraints, so the port budgets and
their reference registers' clock are the same. Its three new flops sit on
the arbiter's clock leaf and in the top's scan chain 74, which holds 934
flops in B0; the chain count, scan ports and shift mode are A0's. ID reads
0x54524602 in B0.

B0's views were built by ``make handoff HANDOFF_REVISION=B0
HANDOFF_LAYOUT=build/trf_b0`` into ``build/handoff/B0``, with the same
files as A0's (section 2.1). Its figures are given below beside A0's.

=================================  ======================  ======================
Figure                             A0 (run trf 21)         B0 (run trf B0 03)
=================================  ======================  ======================
mean register arrival of clk in    463.6, 333.7, 259.8 ps  463.6, 333.8, 259.8 ps
the views, SS, TT, FF
minimum period of clk, SS view     965.3 ps                986.7 ps
setup WNS, func, SS                +6.3 ps                 +4.1 ps
hold WNS, func, FF                 +13.9 ps                +12.4 ps
port register skew, sign-off       30.6 ps                 30.6 ps
static drop, top share             0.48%                   0.48%
power, workload at SS              218.4 mW                218.4 mW
placed cells of the top            82,374                  82,425
flops in the top's chains          15,052                  15,055
=================================  ======================  ======================

The figures come from runs trf 21 and trf B0 03, which also ran the
project's own checks on each layout (scan shift, four-state reset, flat
timing, clock slew, SLVT share, floorplan rules, pin order), all passing.

11 Sign-off
===========

Release 1.1 holds A0 with the load skid of three beats and B0 made on it.
Each level was signed off with its figures recorded in
``runs/signoff.csv``: the partition again, since its bench runs the top's
RTL (28 checks passed), A0's top in run trf 21 (29 passed) and B0's top in
run trf B0 03 (30 passed). The sign-off results of A0's top are given
below.

=============================  ============================================
Figure                         Value (run trf 21)
=============================  ============================================
verdict, top                   PASS, 29 checks passed, not applicable:
                               frozen, antenna, rebuilt, faults, record
verdict, partition             PASS, 28 checks passed
setup WNS, func                +6.3 ps at SS, +125.3 ps at TT,
                               +190.6 ps at FF
hold WNS, func                 +28.6 ps at SS, +22.3 ps at TT, +13.9 ps
                               at FF
setup WNS, shift               +7,308.4 ps at SS
clock pin slew at TT           38.4 ps (limit 60 ps)
routing                        0 opens, 0 shorts, 0 router violations,
                               2.28 m of wire on M2 to M7
DRC, LVS                       pass, with the limits of section 12
=============================  ============================================

The project's own checks on the same layouts are given below.

=============================  ============================================
Check                          Result (run trf 21)
=============================  ============================================
scan shift, both levels        pass (section 9)
four-state reset, both         pass on the RTL and the synthesized netlist
levels                         of each level
flat timing                    pass, setup +2.73 ps at SS, hold +10.09 ps
                               at FF (clock figures in section 4)
clock slew                     pass, top as in section 3.2, partition
                               73.8 ps at SS
SLVT share                     3.6% of the top, 3.0% of all levels (limit
                               32%)
floorplan rules                pass on both final layouts
=============================  ============================================

The release run of release 1.1 is run trf 22 (``make signoff`` from a
clean checkout of commit 7d100d0 beside the locked limits), which rebuilt
every layout bit for bit and gave SIGNOFF PASS on the partition, A0 and
B0, each with its figures compared with the records, and passed every own
check and the workload over seeds. Release 1.0 (run trf 20, commit
b5845c3) signed off the first frozen A0, with two load beats, and B0 on
it, and its figures are in that run's record.

12 Limits
=========

The SRAMs inside the partitions have a typical timing model only, which
the partition's constraints derate by 10% early and late at every corner.
The partition's views, the arcs of the top's models that pass through
them, and the flat timing of both levels rest on that estimate at SS and
FF. The IR drop counts 4 mW for each 64x256 SRAM and 0.6 mW for each
64x21, which are estimates too. The power comes from a simulation without
cell delays, so glitch power is left out.

Sign-off of run trf 21 puts the mean arrival of the top's ``clk``
registers at 476.6 ps at SS, 344.0 ps at TT and 268.4 ps at FF, 8.6 to
13.0 ps later than the A0 views (section 3.3). Sign-off drives the clock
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
