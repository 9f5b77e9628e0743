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

Revision A0 is the block of release 1.5 (commit 5f6a820), with the load
skid of three beats (design plan, section 7.1), each partition's three
SRAMs clocked through a clock gate (section 7), spare islands and revision
ties in the base layers (section 11), and the register block's order of
clears and events of the interface definition, sections 4.8, 7.2 and 7.3.
None of these changes a port. A0's final layout is that of run trf 29,
on the partition of run bank 13, and the partition, A0, B0 and B1 were
each signed off in full in that run with their figures recorded
(section 12). Release 1.5 changes the top's layout alone: its clock taps
and their feeds, its spare islands and the flow's budget for
``st_ready``. Revision B0 changes the bank arbitration for the store
stream (section 10), and B1 changes B0's threshold by metal alone
(section 11.4). Neither changes anything that the core wires to.

Release 1.4 (run trf 28, commit b02869e) held the same revisions on
the earlier layout of the top, and its figures are given beside the new
ones where the core needs the comparison. Earlier releases are recorded
in their runs.

2 Views
=======

2.1 Files
---------

The views of a revision are built by ``make handoff`` from its routed top
into ``build/handoff/REVISION``. ``HANDOFF_REVISION`` names the revision
(A0 by default) and ``HANDOFF_LAYOUT`` the folder of its routed top
(``build/trf`` by default). A0's views were built with ``make handoff
HANDOFF_REVISION=A0`` from the final layout of run trf 29. Their files and
sizes, as listed in ``summary.txt``, are given below.

==================  ========  ==================================================
File                Size      Content
==================  ========  ==================================================
``trf.gds``         217.9 MB  layout with the partitions' own merged in, the
                              SRAMs as empty stubs
``trf.lef``         477.0 kB  abstract: pins, supply wires, M1 to M6 blocked,
                              M7 blocked but for the reserved tracks
``trf.v``           10.1 MB   gate netlist, partitions as black boxes
``trf_bank.v``      1.8 MB    gate netlist of the signed-off partition
``trf_SS.lib``      6.0 MB    timing model at SS, and likewise at TT
                              (5.9 MB) and FF (6.0 MB)
``trf_SS.spef``     290.4 MB  extracted wires of the top, and likewise at TT
                              and FF
``trf_func.sdc``    1.0 MB    constraints of the functional mode
``trf_shift.sdc``   1.0 MB    constraints of the scan shift mode, with
                              ``scan_en`` free
``trf_pins.csv``    93.6 kB   pin edges, layers and order (section 5)
``summary.txt``               sizes, session times, clock figures, pin
                              counts and reference registers
==================  ========  ==================================================

The partition was built and signed off with a minimum input delay of
15 ps on its write request inputs (``req_wr_*``), counted from its mean
register clock arrival, and 0 ps on ``req_rd_*`` and ``rst_n``, and its
FF view carries hold arcs on its inputs. Whoever uses ``trf_bank.v`` or
the partition's views outside this block must deliver the write request
no earlier than 15 ps after that arrival, which the block's top meets and
its flat timing checks (bank partition flow, section 2.2).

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
and loads in fF. For A0 a corner's session took 32 s at SS, 31 s at TT
and 34 s at FF (run trf 29).

One set of extraction rules serves every corner, so the three SPEF files
of A0 agree but for 9 to 15 values, none of which differs by more than
0.8% (run trf 29). The SDC of each mode is written from a session at SS with its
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
between partitions and along the core's edges have a tap for each 40 um
of a channel, fed by one chain of repeaters a channel, which runs from
the spine's centre along the spine and then along the channel. Every clock gate is copied beside each group of at
most 12 of its registers, so that no gated branch runs a trunk of its
own.

Inside each partition the three SRAMs are clocked through one clock gate,
enabled by the SRAM enable with ``scan_en`` as its test enable, which is
hung on a leaf of the partition's ungated tree. At SS the SRAMs are
clocked within 0.6 ps of the partition registers' mean arrival (run
bank 11).

The 103 ``aclk`` registers stand in the register block at the spine's
north end. Their single tap stands at the centre of those registers and is
fed from the south ``aclk`` pin by a run of repeaters. Delay cells ahead of
each tap line its registers up with the mean arrival of the top's ``clk``
registers, and the partitions' taps are lined up through the clock
insertion of their views (top-level flow, section 8.1).

The project's clock slew check reads 71.5 ps at SS, 62.8 ps at TT and
59.4 ps at FF on the top, in both modes, at the input of a leaf buffer of
the band 0 spine tap's tree, against the 85 ps limit, and the same on B0
and B1 (run trf 29). Sign-off's own limit of 60 ps on register clock pins
at TT holds (34.1 ps). In the partition the worst is 81.2 ps at SS, at the input of a
leaf buffer of a gated branch, 72.7 ps at TT and 70.5 ps at FF (runs bank
13 and trf 29). The partition's far-reaching tree buffers are sized up in
its routed repair stage (partition flow, section 6).

3.3 Insertion
-------------

Each model's ``clk`` and ``aclk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs from the port to the earliest and latest
register clock pin, the partitions' internal insertion included. The mean
arrival at the top's own registers is the arrival from which the port
budgets count, and is taken with no driver on the clock port. The
insertion at input slews of 0, 25 and 50 ps and the mean arrival in the A0
views of release 1.5 (run trf 29's layout) are given below, in ps.

======  ======  ================  ================  ================  ============
Corner  Clock   Insertion, 0 ps   Insertion, 25 ps  Insertion, 50 ps  Mean arrival
======  ======  ================  ================  ================  ============
SS      clk     434.5 to 522.2    443.7 to 531.4    451.9 to 539.6    482.8
SS      aclk    463.9 to 486.2    473.1 to 495.4    481.4 to 503.6    475.5
TT      clk     313.0 to 389.4    321.3 to 397.7    327.7 to 404.1    348.0
TT      aclk    335.1 to 351.0    343.4 to 359.4    349.9 to 365.8    343.3
FF      clk     243.7 to 311.8    250.5 to 318.6    255.0 to 323.0    271.3
FF      aclk    260.6 to 272.8    267.5 to 279.7    272.1 to 284.2    266.9
======  ======  ================  ================  ================  ============

The mean arrivals of ``aclk`` stand 7.3 ps before those of ``clk`` at
SS, 4.7 ps at TT and 4.4 ps at FF, where release 1.4's stood 21.3, 15.0
and 13.3 ps before them. The mean arrival of ``clk`` is 20.0 ps earlier
at SS, 13.2 ps at TT and 9.5 ps at FF than in release 1.4's views (502.8,
361.2 and 280.8 ps, run trf 28), and B0's and B1's views give the same
figures.

3.4 Clock arrival in the core
-----------------------------

The port budgets of section 4 assume that the core's registers at the
interface are clocked at the block's mean register arrival. The core's
tree must therefore reach the block's ``clk`` and ``aclk`` ports earlier
than those registers by the block's insertion, at every corner, which a
tree builder does when it balances the block's clock pins with the clock
tree path arcs of the models. The mean arrival of ``clk`` falls from
482.8 ps at SS to 271.3 ps at FF, so a balance made with fixed delay at
one corner leaves the difference as skew at the others. A core tree
balanced on an earlier release's models must be balanced again on these.

4 Port budgets
==============

Each budget is the time outside the block, counted from the clock arrival
at a reference register of the block. The reference is the top's own
register nearest the mean arrival of its clock (section 3.3), and the
written constraints name it. In the A0 views it is
``u_ld_port.g_slot[1].beat[194]$_DFF_P_`` for ``clk`` and
``u_axi.read_addr[2]$_DFFE_PP_`` for ``aclk``, in both modes. For an input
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
no heavier. Within these budgets, sign-off of run trf 24 left +14.6 ps of
setup at SS on the block's worst path, from ``tile_valid`` into the
operation input register ``u_control.u_input.op_stride[6]``, and +69.8 ps
on its worst output (``st_data[88]``). Release 1.1 left +6.3 ps from
``st_ready`` into the store port register ``u_st_return.head_word[498]``
and +79.8 ps on ``st_data[177]`` (run trf 21).

The design plan holds the registers on port paths within 50 ps of their
clock's mean arrival. The figures of sign-off and of the flat timing
check are given below. Sign-off counts 4,057 ``clk`` and 90 ``aclk`` port
registers in the functional mode (4,058 and 90 in release 1.1).

=========================================  ===================  ===================
Measure                                    Run trf 24           Release 1.1
                                                                (run trf 21)
=========================================  ===================  ===================
sign-off, ``clk`` port registers from the  18.5, 17.2, 17.7 ps  30.6, 29.3, 25.5 ps
top's mean at SS, TT, FF
sign-off, ``aclk`` port registers from     1.0, 1.3, 1.5 ps     1.0 ps at most
the mean at SS, TT, FF
flat timing, ``clk`` port registers from   19.8, 16.2 ps        27.9, 21.5 ps
the mean of all registers at SS, FF
flat timing, each partition's register     -17.7 to +9.4 ps     -5.2 to +16.7 ps
mean from the port registers' mean at SS
=========================================  ===================  ===================

5 Pins
======

5.1 Edges and layers
--------------------

Every signal pin lies on the edge that the interface definition gives its
interface. The pins of each edge are counted below from the pin order,
which the final layout of run trf 24 follows.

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
0.084 um on M5, at the die edge (abstract of run trf 24). The north and
south pins lie between x = 161.772 um and x = 326.700 um, level with the
spine. The west and east pins spread over the whole edge in five slices, one for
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
layer or order differs. The final layout of run trf 24 passes, and so
does B0's of run trf B0 04 with all 2,398 pins in place and no offset
moved. ``make handoff`` copies the file into the views only after the
layout has passed that check. ``make pin-order-case`` swaps ``ld_valid``
and ``st_valid`` in a copy of the pins and passes only when the check
refuses it.

6 Routing over the block
========================

The block uses M1 to M7 and has no shape above M7. M7 runs north and south
on tracks at x = 0.016 + 0.064 n um, and every third track from the first
(x = 0.016 + 0.192 k um, k = 0 to 2,544) is left to the core's own buses
over the whole die height, 2,545 tracks in all. The block's M7 wires are
all of minimum width and lie on the other tracks (43,686 of them in run
trf 21's layout). The floorplan check's layer and M7 rules pass on the
final layouts of runs trf 24 and trf B0 04 (top-level flow, section 9),
the latter with 44,144 M7 wires checked, and sign-off found no net above
M7 on either.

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

The block's static IR-drop limit is 2% of each rail, split as 1.0% in
the partitions and 1.0% in the top, counted at SS with ideal supplies on
the M7 pins (design plan, section 6). The drop in the core's grid up to
the pins is outside that limit. The figures of sign-off are given below.

=====================  ==========================  ==========================
Figure                 Run trf 24                  Release 1.1 (run trf 21)
=====================  ==========================  ==========================
drop in the top        0.36% on VDD (2.28 mV) at   0.44% on VDD (2.75 mV),
                       a clock buffer of the       0.48% on VSS (3.04 mV),
                       spine's first band, 0.36%   both at a clock buffer
                       on VSS (2.24 mV) at a       of the spine's first band
                       repair buffer
drop in the partition  0.30% on VDD, 0.28% on VSS  0.55% on VDD, 0.52% on
                       (run bank 11)               VSS (run bank 09)
power of the workload  181.7 mW, of it 127.8 mW    218.4 mW, of it 164.8 mW
at SS                  in the partitions           in the partitions
                       (15.97 mW each)             (20.60 mW each)
=====================  ==========================  ==========================

The power fell because each partition now clocks its three SRAMs through
a clock gate enabled by the SRAM enable, with ``scan_en`` as its test
enable. A macro's clock pin draws its energy on every edge, and the 24
SRAM clock pins drew 64.6 mW of release 1.1's 218.4 mW while the SRAMs
were enabled in 42.8% of the workload's cycles (run trf 23).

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
as their test enable, the partition's SRAM clock gate among them, and the
SRAMs are not scanned.

Once the clock tree is built, the chains of both levels are reordered by
clock leaf. Each chain keeps its flops and its two ends, so the chain
contents, lengths and scan ports are those of release 1.1, and only the
order within a chain changes. In the partition the reorder moved 3,164 of
3,274 flops, and each chain now visits 22 to 56 leaves (run bank 11).

The scan shift check passed on the final layout of run trf 24 with 41,244
flops in 81 chains and a longest chain of 931 (project checks,
section 2.3). The top's chains 64 to 80 hold 15,052 flops, 103 to 931
each, and the floorplan check's chain rule passes on that layout.
``scan_en`` reaches some 15,000 scan enables, so its setup arc to ``clk``
(1,632.8 ps at SS with both slews at 0 ps in the A0 views of run trf 24,
against 1,843.4 ps in release 1.1's) is met only at the shift period.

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

In release 1.5, B0 was made again by its ECO on A0's new top (run trf
29): the loads of ID bits 0 and 1 moved to their other tie cells, the ECO
added 25 patch cells, 3 of them flops, and removed 4 cells left without a
load, and sign-off counts 28 cells added, 4 removed, 2 of A0's resized
and none moved. Every spare was left unused. B0 keeps every port, pin, pin
order and the outline of A0, which its sign-off holds as frozen against
A0's final DEF, and the same constraints. Its three new flops sit on one
clock leaf of the band 2 spine and in the top's scan chain 75; the
longest chain holds 943 flops in B0 and B1. The chain count, scan ports
and shift mode are A0's. ID reads 0x54524602 in B0. B1, made from B0 by
metal alone, is described in section 11.4.

The views of each revision were built by ``make handoff
HANDOFF_REVISION=A0`` (``B0`` with ``HANDOFF_LAYOUT=build/trf_b0``,
``B1`` with ``build/trf_b1``) into ``build/handoff/``, with the files of
section 2.1, and each summary passed. Their figures are given below.

=================================  ==================  ==================  ==================
Figure                             A0                  B0                  B1
=================================  ==================  ==================  ==================
mean register arrival of clk in    482.8, 348.0,       482.8, 348.0,       482.8, 348.0,
the views, SS, TT, FF              271.3 ps            271.3 ps            271.3 ps
minimum period of clk, SS view     983.9 ps            983.9 ps            983.9 ps
setup WNS, func, SS                +13.2 ps            +13.2 ps            +13.2 ps
hold WNS, func, FF                 +12.1 ps            +12.1 ps            +12.1 ps
port register skew, sign-off       25.8 ps             25.8 ps             25.8 ps
flat timing, setup at SS, hold     +22.31 ps,          +22.65 ps,          +22.65 ps,
at SS and FF                       +12.09 ps           +12.09 ps           +12.09 ps
static drop, top share             0.47%               0.47%               0.47%
power, workload at SS              184.6 mW            184.6 mW            184.6 mW
placed cells of the top            83,954              83,978              83,978
longest scan chain                 940                 943                 943
=================================  ==================  ==================  ==================

The figures come from run trf 29, release 1.5's run, which also ran the
project's own checks on each layout. Scan shift, four-state reset, flat
timing, clock slew (71.5 ps at SS on all three, section 3.2), SLVT share,
floorplan rules and pin order pass on all three. In release 1.4 A0 read
+8.4 ps and B0 +8.2 ps of setup at SS, +14.3 ps of hold at FF and a
port register skew of 33.2 ps (run trf 28).

11 Spare cells and metal-only revisions
=======================================

Both levels carry spare cells in their base layers, and the ID register's
revision field is set by tie cells, so that a fix found after the base
masks are made needs new metal and via masks only (design plan, section
9). Revision B1 is the first such fix.

11.1 Spare map
--------------

Every island holds the same 21 cells: four INVx1, two BUFx2, two NAND2x1,
two NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1, AO21x1, OA21x2,
AO22x1 (a 2:1 mux with an inverter), XOR2x1 and SDFHx1, and two TIELOx1
that tie every input low. Outputs are open. Cells of island k are named
``spare_iKKK_`` with the kind and its index run together
(``spare_i012_nand21`` is the second NAND2 of island 12), and the
placement reports list each island's place (``reports/spares.txt`` of each
level's build). The islands of each level are given below, with the
partition counted once and all levels with its eight copies.

=============  =======================  =====  ===========  ========
Level          Islands (grid, reach,    Cells  Spare flops  Area
               among registers)
=============  =======================  =====  ===========  ========
partition      17 (4, 13, 0)            357    17 on clk    34.5 um2
top            144 (72, 66, 6)          3,024  142 on clk,  292.3 um2
                                               2 on aclk
all levels     280                      5,880  280          568.3 um2
=============  =======================  =====  ===========  ========

Sign-off's power run on the workload at SS gives the spares 0.126 mW in
the top and 0.017 mW in each partition, 0.26 mW over all levels, almost
all of it the spare flops' clock pins, with 6.7 uW of leakage (runs bank
12 and trf 26). The clock tree's buffers that drive the spare flops are
not counted in that figure.

Spare flops are ungated sinks of the clock tree and stand in the scan
chains with D tied low, so a chip's scan patterns shift through them.
Their gates are not tested until used. A spare flop is used by moving its
D to the new logic, with the island's AND2 as the synchronous reset gate
and its AO22 as a hold mux for an enable. The two islands in the AXI4-Lite
slave clock their flops from ``aclk``, all others from ``clk``.

11.2 Revision ties
------------------

Bits [7:0] of ID are driven from ``u_regs.u_revision.g_bit[i].u_high``
(TIEHIx1) or ``u_low`` (TIELOx1), which stand side by side beside the
register block's read logic. A revision is set by moving the bit's loads
from one tie cell to the other in metal. A0 reads 0x01, B0 0x02 and B1
0x03. The ties have no flop, so the field holds its value from power-up.

11.3 Metal-only procedure
-------------------------

A metal-only revision starts from the previous revision's final routed
top and its synthesized RTL. Its ECO (``make trf-b1-final`` for B1)
moves revision tie loads, takes spare gates by name from the island
nearest the logic, cuts their inputs from the island's tie nets, joins
them to the logic's nets, and routes only the nets whose pins changed.
It stops if a cell is added, removed, moved or swapped, if a clock net's
wires change, or if a register's D function differs from the new
synthesis. Sign-off of the new revision holds the base layers, the clock
tree, ports, pins, pin order and outline frozen against the previous
revision's final DEF. The partitions are unchanged.

11.4 Revision B1
----------------

B1 was made on B0's final top of release 1.5 (run trf 29). The ECO took
``spare_i138_oai210`` (OAI21x1) and ``spare_i138_oa210`` (OA21x2) from
island 138, one of the two among the arbiter's registers, 4.6 um from the
store wait count's flops. Their inputs moved
from the island's tie nets to the three count flops' QN nets, the OAI21
drives the new priority net ``b1_store_priority`` and the OA21 its
inverse, and one load of each moved from bit 2's nets to them. ID bit 0
moved from its low tie to its high tie. The SAT solver proved the D
functions of all 330 registers that read bit 2 equal to B1's synthesis.
On the ECO's extraction the paths through the two spares keep +123.1 and
+201.8 ps of setup at SS and +102.3 and +82.4 ps of hold at FF.

The following table gives what changed in the layout, from the final DEFs
of B0 and B1.

=================================  ==========================================
Item                               B1 against B0
=================================  ==========================================
cells added, removed, moved or     none (369,002 components equal in name,
swapped                            master, place and orientation)
spare cells used                   2, from island 138
nets with new wiring               10 (the 8 nets whose pins changed and 2
                                   new nets), no neighbour
metal layers with new shapes       M1, M2, M3, M4
via layers with new cuts           V1 (VIA12), V2 (VIA23), V3 (VIA34)
unchanged layers                   every base layer, M5, M6, M7, V4, V5, V6
                                   and the supply grid
=================================  ==========================================

A metal-only B1 therefore needs seven new masks, M1 to M4 and V1 to V3,
from B0's set, with the same partitions. In release 1.4 the same change
needed nine (M1 to M5 and V1 to V4, with one neighbouring net moved, run
trf 28), and in B1's first build the router also moved three neighbouring
nets (run trf B1 01).

12 Sign-off
===========

Release 1.5 holds A0 with release 1.4's RTL on a new layout of the top,
B0 made again on it, and B1 made from B0 by metal alone. Its release run
(run trf 29) built every layout from a clean clone of commit 5f6a820
beside the locked limits, with an empty ``build/``, and signed off each
level with its figures recorded in ``runs/signoff.csv``: the partition
(28 checks passed), A0's top (29), B0's top (30) and B1's top
(30). The checks that did not apply were antenna, rebuilt and faults
on every level, frozen on the partition and A0, levels on the partition,
and record, whose figures ``--record`` writes instead of comparing. Lock
compared the locked limits on every level. The shift mode of both levels
leaves ``scan_en`` free, so its tree is timed at the shift period. The
sign-off results are given below with release 1.4's.

===================  ======================  ======================  ======================
Figure               A0 (release 1.4)        B0 (release 1.4)        B1 (release 1.4)
===================  ======================  ======================  ======================
verdict              PASS, 29 checks (29)    PASS, 30 checks (30)    PASS, 30 checks (30)
setup WNS, func      +13.2 ps at SS (+8.4),  +13.2 ps at SS (+8.2)   +13.2 ps at SS (+8.2)
                     +132.1 ps at TT,
                     +191.9 ps at FF
hold WNS, func       +25.3 ps at SS, +20.3   +25.3 ps at SS, +12.1   +25.3 ps at SS, +12.1
                     ps at TT, +12.1 ps at   ps at FF (+14.3)        ps at FF (+14.3)
                     FF (+14.3)
setup WNS, shift     +5,647.8 ps at SS, on   +5,647.1 ps at SS       +5,647.1 ps at SS
                     ``scan_en`` (+4,972.0)  (+4,971.9)              (+4,971.9)
clock pin slew at    34.1 ps (45.7; limit    34.1 ps (45.7)          34.1 ps (45.7)
TT                   60 ps)
power, workload, SS  184.6 mW (186.1)        184.6 mW (186.1)        184.6 mW (186.1)
routing              0 opens, 0 shorts, 0    as A0                   as A0, 10 nets rerouted
                     router violations,
                     2.31 m of wire on M2
                     to M7
DRC, LVS             pass, with the limits   pass                    pass
                     of section 13
===================  ======================  ======================  ======================

The partition read +62.9 ps of setup at SS and +17.8 ps of hold at FF,
16.02 mW on the workload and 0.30% of drop (run bank 13, rebuilt bit for
bit). In its shift mode the paths from ``scan_en`` read +7,570.4 ps of
setup and +24.9 ps of hold at SS and +7,745.7 ps and +18.8 ps at FF.

The project's own checks on the same layouts are given below.

===================  ======================================================
Check                Result in run trf 29
===================  ======================================================
scan shift           pass on the partition (8 chains, longest 412), A0 (81
                     chains, 41,525 flops, longest 940), B0 and B1 (41,528
                     flops, longest 943)
four-state reset     pass on the RTL and the synthesized netlist of each
                     level and revision
flat timing          pass: A0 +22.31 ps at SS, +12.09 ps at FF; B0
                     +22.65 ps, +12.09 ps; B1 +22.65 ps, +12.09 ps; ``scan_en`` at
                     +5,657.81 ps of setup and +48.14 ps of hold or more
                     on A0
clock slew           pass on the partition (81.2 ps at SS) and on the tops
                     of A0, B0 and B1 (71.5 ps at SS, 62.8 ps at TT,
                     59.4 ps at FF)
SLVT share           3.4% of each top, 6.6% of all levels (limit 32%)
spare reach          pass on the partition (30.2 um) and on the top
                     (31.1 um, design plan, section 9.2)
floorplan rules      pass on every final layout
pin order            pass on every final layout
workload over seeds  pass on A0, B0 and B1: means 3.439, 3.439 and 3.438 over seeds 1 to 30, lowest 3.381, 29 seeds of 30 at 3.4 or more on each
===================  ======================================================

Release 1.4's run (run trf 28, commit b02869e) built the same revisions
on the earlier layout of the top and recorded all four sign-offs. Release
1.3
(run trf 27, commit e1f4535), release 1.2 (run trf 25, commit 3a86b00),
release 1.1 (run trf 22, commit 7d100d0) and release 1.0 (run trf 20,
commit b5845c3) are recorded in their runs.

13 Limits
=========

The SRAMs inside the partitions have a typical timing model only, which
the partition's constraints derate by 10% early and late at every corner.
The partition's views, the arcs of the top's models that pass through
them, and the flat timing of both levels rest on that estimate at SS and
FF. The IR drop counts 4 mW for each 64x256 SRAM and 0.6 mW for each
64x21, which are estimates too. The power comes from a simulation without
cell delays, so glitch power is left out. The 4.6 mW that the SRAMs' clock
gate saves in each partition rests on the clock-pin energy of the SRAMs'
typical view (run bank 11).

Sign-off of run trf 29 puts the mean arrival of the top's ``clk``
registers at 501.0 ps at SS, 361.6 ps at TT and 282.4 ps at FF, 11.1 to
18.2 ps later than the A0 views (section 3.3). In release 1.4 the
difference was 8.9 to 13.3 ps (run trf 28), in release 1.3 8.6 to
12.5 ps (run trf 27), and in release 1.2 10.2 to 14.4 ps (run trf 24). Sign-off drives the clock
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
and 200,000 markers in 12 rules that stock blocks also break were not
judged (run trf 29). The same holds for B0 and B1, whose sign-offs ran
the same checks with the same notes (run trf 29).
