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

Revision A0 is the block as frozen. Revision B0 changes the bank
arbitration for the store stream (section 10) and nothing that the core
wires to. Unless another run is named, the figures below come from the
trial hand-off of the final layout of run trf 12, which is routed and not
signed off. Every figure of
sections 2 to 5 is to be written again from A0's signed-off layout, and
section 11 lists what was not checked.

2 Views
=======

2.1 Files
---------

The views of a revision are built by ``make handoff`` from its routed top
into ``build/handoff/REVISION``. ``HANDOFF_REVISION`` names the revision
(A0 by default) and ``HANDOFF_LAYOUT`` the folder of its routed top. The
files and their sizes in the trial hand-off are listed below.

==================  ========  ==================================================
File                Size      Content
==================  ========  ==================================================
``trf.gds``         221.0 MB  layout with the partitions' own merged in, the
                              SRAMs as empty stubs
``trf.lef``         477.4 kB  abstract: pins, supply wires, M1 to M6 blocked,
                              M7 blocked but for the reserved tracks
``trf.v``           10.7 MB   gate netlist, partitions as black boxes
``trf_bank.v``      1.8 MB    gate netlist of the signed-off partition
``trf_SS.lib``      6.0 MB    timing model at SS, and likewise at TT and FF
``trf_SS.spef``     292.3 MB  extracted wires of the top, and likewise at TT
                              and FF
``trf_func.sdc``    1.0 MB    constraints of the functional mode
``trf_shift.sdc``   1.0 MB    constraints of the scan shift mode
``trf_pins.csv``    93.6 kB   pin edges, layers and order (section 5)
``summary.txt``               sizes, session times and clock figures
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
and loads in fF. In the trial a corner's session took 23 to 27 s on two
threads, and the whole ``make handoff`` 94 s.

The extraction rules are the same at every corner, so the three SPEF
files differ only in the last digits of about 70 values. The SDC of each
mode is written from a session at SS with its extraction read, so that the
port budgets name their reference register (section 4). The abstract, the
netlist and the constraints are written from the same layout database as
the models.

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

3.2 Insertion
-------------

Each model's ``clk`` and ``aclk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs from the port to the earliest and latest
register clock pin, the partitions' internal insertion included. The mean
arrival at the top's own registers is the arrival from which the port
budgets count. The figures of the trial hand-off at an input slew of 0 ps
are given below, in ps.

======  ===============  ==========  ===============  ==========
Corner  clk insertion    clk mean    aclk insertion   aclk mean
======  ===============  ==========  ===============  ==========
SS      430.2 to 518.5   478.0       456.6 to 480.1   468.9
TT      308.9 to 372.8   344.6       326.8 to 343.2   335.4
FF      240.2 to 291.8   269.0       251.2 to 263.5   257.7
======  ===============  ==========  ===============  ==========

At an input slew of 25 ps each insertion is about 9 ps longer at SS, 8 ps
at TT and 7 ps at FF. The earliest ``clk`` pin at SS is that of
``u_bank_7`` with its internal insertion, and the latest a register of
the load stream's write bus (``u_ld_port.bus_data[198]``).

3.3 Clock arrival in the core
-----------------------------

The port budgets of section 4 assume that the core's registers at the
interface are clocked at the block's mean register arrival. The core's
tree must therefore reach the block's ``clk`` and ``aclk`` ports earlier
than those registers by the block's insertion, at every corner, which a
tree builder does when it balances the block's clock pins with the clock
tree path arcs of the models. The mean arrival falls from 478.0 ps at SS
to 269.0 ps at FF, so a balance made with fixed delay at one corner leaves
the difference as skew at the others. The mean arrivals of ``aclk`` stand
9.1 to 11.3 ps ahead of those of ``clk``.

4 Port budgets
==============

Each budget is the time outside the block, counted from the clock arrival
at a reference register of the block. The reference is the top's own
register nearest the mean arrival of its clock (section 3.2), and the
written constraints name it (``u_st_return.g_entry[3].entry_word[47]`` for
``clk`` and ``u_axi.reg_req_toggle`` for ``aclk`` in the trial hand-off).
For an input the budget is the latest arrival at the port after that
clock edge, and for an output the time that the core's path from the port
to its register may take, its setup included. The minimum delay is 0 ps
on every port. An input must therefore not change before the reference
register's clock edge, and an output is held only until that edge, so
the core's capturing register must need no hold beyond it. The budgets of
the functional mode are given below.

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
no heavier. The design plan holds the registers on port paths within
50 ps of their clock's mean arrival. Sign-off measured 47.5 ps at SS on
the layout of run trf 11, and the flow measured 77.1 ps at global route on
that of run trf 12, whose final layout has not been measured.

5 Pins
======

5.1 Edges and layers
--------------------

Every signal pin lies on the edge that the interface definition gives its
interface. The pins of each edge are counted below from the trial
hand-off's pin order.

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

A pin is 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x
0.084 um on M5, at the die edge. The north and south pins lie between
x = 161.772 um and x = 326.700 um, level with the spine. The west and east
pins spread over the whole edge in five slices, one for each passage
between the partitions, with the handshake and poison pins level with the
spine's centre (top-level flow, section 2.4). The clock and reset pins,
whose place matters to the core's trees, are given below with their
centres from the die's west edge.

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
and south edges. The file is written from a layout's DEF by
``make pin-order`` and was written from the final layout of run trf 12.
``make pin-order-check LAYOUT=FILE.def`` compares a layout's pins with it
and fails on any pin whose direction, edge, layer or order differs, and
``make handoff`` copies the file into the views only after the layout has
passed that check.

The pin placer does not keep the order from one layout to the next. The
layout of run trf 11 differs from the file in 2,844 places, so its pins
would be refused. Until the layout's pin placement reads the file, every
new layout of the top must pass the check before its views are handed
over. ``make pin-order-case`` swaps ``ld_valid`` and ``st_valid`` in a
copy of the pins and passes only when the check refuses it.

6 Routing over the block
========================

The block uses M1 to M7 and has no shape above M7. M7 runs north and south
on tracks at x = 0.016 + 0.064 n um, and every third track from the first
(x = 0.016 + 0.192 k um, k = 0 to 2,544) is left to the core's own buses
over the whole die height, 2,545 tracks in all. The block's own M7 wires,
44,663 in the layout of run trf 12 and all of minimum width, lie on the
other tracks, and the floorplan check's layer and M7 rules pass on that
layout (top-level flow, section 9).

The abstract blocks M1 to M6 over the whole block and M7 everywhere except
a strip of 0.096 um centred on each reserved track. A core wire on a
reserved track must be of the minimum width of 0.032 um, which keeps the
minimum spacing of 0.032 um to the block's wires on the tracks beside it
(the design review, finding R10).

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
the pins is outside that limit. Sign-off measured 0.43% on VDD and 0.45%
on VSS in the top (run trf 11) and 0.55% in the partition (run bank 09).
The power of the workload at SS was 216.0 mW, of it 164.7 mW in the
partitions (run trf 11). Neither figure has been measured on the layout of
run trf 12.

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

The scan shift check passed on the layout of run trf 11 with 40,729 flops
and a longest chain of 899 (project checks, section 2.3). On the layout of
run trf 12 the floorplan check counts 14,537 flops in the top's chains 64
to 80, of 103 to 899 each. Its chain rule fails there on chain 80, whose
flops stand 16 buffers from ``aclk``, one more than its clock trace
follows, and the shift check has not been run on that layout. ``scan_en``
reaches some 14,000 scan enables, so its setup arc to ``clk`` (1,219.8 ps
at SS in the trial hand-off) is met only at the shift period.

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

B0 changes only logic inside the bank arbiter of the top, under 150 gates,
and leaves the partitions untouched. It keeps every port, pin and
constraint of A0, so the pin order and the port budgets are the same, and
its layout must pass ``make pin-order-check`` against the same file. Its
new flops join existing clock leaves and scan chains, so chain lengths
change and the chain count does not. B0 is not yet built, and its views
will be written by ``make handoff HANDOFF_REVISION=B0`` with
``HANDOFF_LAYOUT`` set to its routed top. Its clock insertion and timing
figures will be its own.

11 Limits
=========

The trial hand-off was written from the final layout of run trf 12, whose
clock distribution misses its own targets (port registers 77.1 ps apart
and 107.4 ps of slew at nine clock pins of gate copies, at SS at global
route) and which has not been signed off. Every figure of sections 2 to
5, and the chain lengths of section 9, is to be written again from A0's
signed-off layout, whose pins must pass the pin order check. The power
and IR-drop figures of section 7 come from run trf 11 and are to be
measured again on that layout.

The SRAMs inside the partitions have a typical timing model only, which
the partition's constraints derate by 10% early and late at every corner.
The partition's views, and the arcs of the top's models that pass through
them, rest on that estimate at SS and FF. The IR drop counts 4 mW for each
64x256 SRAM and 0.6 mW for each 64x21, which are estimates too.

The views of the trial were read back by OpenROAD: the abstract, the three
models, and the netlist with the functional constraints and the wires of
SS and FF. That read-back gave +19.9 ps of setup at SS and +27.7 ps of
hold at FF, against sign-off's +8.5 ps and +27.4 ps on the layout of run
trf 11. The models were not compared with the flat block in a chip-level
session, the abstract was not used by a router, and the reference
registers were picked at SS alone, while sign-off picks one for each
corner. The clock slew check, flat timing, the scan shift and reset
checks, DRC and LVS have not been run on the layout of run trf 12.
