.. ==========================================================================
.. flow_trf.rst         implementation flow of the top level
.. ==========================================================================

================================
Majorca-TRF top-level flow
================================

1 Design
========

The top level ``trf`` holds the control and steering logic in a vertical
spine between two columns of four hardened bank partitions. The flow takes
the top's RTL through placement, clock tree and global route at the slow
corner (SS, 0.63 V, 100 C) and the fast corner (FF), with full scan and the
RTL's clock gates. The partition enters as its abstract (LEF) and its
timing views. It uses the
ORFS makefile and its stage scripts, with the top's own constraints,
floorplan, pin, power grid, M7 reservation and scan scripts under
``flow/trf/``. The tools and their make targets are kept in ``tools/``.

The stages and their saved results are given below. Every stage writes an
``.odb`` and a ``.def`` to ``build/trf/results`` and reruns only when the
content of one of its inputs has changed. Layout and detailed routing run
on 8 threads (``TRF_THREADS``, ``TRF_ROUTE_THREADS``), so that a run
repeats exactly. Release 1.0's top was built with ``TRF_THREADS`` at 4,
and run trf 21's at 8.

=========================  =============================================
Stage                      Work
=========================  =============================================
synthesis                  RTL to gates at SS, three flavours, the
                           partition as a black box or its slow view
1_synth                    netlist read into the database
2_1_floorplan              die, rows, tracks, flop swap to scan flops
2_2_floorplan_macro        partitions placed by name, pins from the pin
                           order
2_3_floorplan_tapcell      rows cut round the partitions, taps
2_4_floorplan_pdn          power grid, then the M7 reservation
3_1 to 3_3                 global placement with the pins fixed,
                           revision ties paired
3_4_place_resized          repair of slew, capacitance and fanout, then
                           setup repair on placement wires; cells
                           legalized, spare islands, scan stitch by
                           clock and location, port drivers
3_5_place_dp               legal placement
4_1_cts                    clock trunk and taps, leaves, tap delays, SDC
                           read again against the tree, setup and hold
                           repair
5_1_grt                    global route, setup and hold repair on the
                           router's parasitics, timing report
5_2_route, 5_3_fillcell    detailed route on 8 threads, fill cells
5_4_eco                    extraction, tap delays, setup and hold repair
                           with only new and resized cells moving, route
                           again
6_final                    metal fill, final report and extraction,
                           netlist, GDS merged with the partition's
=========================  =============================================

The make targets are ``trf-synth``, ``trf-floorplan``, ``trf-place``,
``trf-place-timing`` (report at SS and FF), ``trf-cts``,
``trf-cts-timing``, ``trf-grt``, ``trf-grt-timing``, ``trf-route``,
``trf-final``, ``trf-clock-slew``,
``trf-check-floorplan``, ``trf-check-cases``, ``trf-picture``,
``trf-route-picture`` and ``trf-final-picture``. ``trf-run TRF_SCRIPT=FILE`` runs a script of one's
own in the flow's settings. The partition's views are taken
from ``build/trf_bank/views`` and can be given as ``TRF_BANK_LEF``,
``TRF_BANK_LIB`` (SS) and ``TRF_BANK_FAST_LIB`` (FF).

2 Floorplan
===========

2.1 Sizes
---------

The die follows from the partition's size, which the flow reads from the
SIZE line of its LEF. The derivation is given below for the partition's
abstract of 150.66 x 76.41 um.

==========================================  ============  ==================
Item                                        Value         Basis
==========================================  ============  ==================
partition                                   150.66 x      LEF
                                            76.41 um
row pitch of a column                       88.29 um      327 rows, the most
                                                          under 76.41 + 12
column height                               341.28 um     3 x 88.29 + 76.41
north and south margins                     4 um each
spine                                       165 um        design plan, 3.3
west and east margins                       10 um each    vertical jogs
core margin                                 1.08 um       4 rows, 20 sites
die                                         486.324 x     whole sites and
                                            349.380 um    rows round the sum
aspect ratio                                1.39
==========================================  ============  ==================

Macro placement puts each partition's pins on tracks, which moves a
partition by up to one track from its row. The placed channels are
11.91 um, under the 12 um limit, the margins 4.03 um (south) and 3.98 um
(north), and the spine is 164.97 um wide.

2.2 Partitions
--------------

``u_bank_0`` to ``u_bank_3`` form the west column and ``u_bank_4`` to
``u_bank_7`` the east column, each from north to south. The partition's
pins lie on its east edge as drawn, so the east column is mirrored about
the vertical axis and every pin edge faces the spine. The placed origins
are listed below.

=========  ======  ===========  ===========
Instance   Orient  x (um)       y (um)
=========  ======  ===========  ===========
u_bank_0   R0      9.990        268.992
u_bank_1   R0      9.990        180.672
u_bank_2   R0      9.990        92.352
u_bank_3   R0      9.990        4.032
u_bank_4   MY      325.620      268.992
u_bank_5   MY      325.620      180.672
u_bank_6   MY      325.620      92.352
u_bank_7   MY      325.620      4.032
=========  ======  ===========  ===========

Rows keep 1 um from each partition, and the global placer keeps cells off
them by the same halo.

2.3 Pins
--------

Pins follow the edges of the interface definition, section 2, and stand
where the pin order given to the core puts them
(``constraints/trf_pins.csv``, one row a pin with its edge, layer, order
and offset). They are placed from that file once the partitions are
placed, and the pin placer then finds them all fixed. The order was drawn
by the pin placer inside the regions below and written from the final
layout of run trf 12 by ``scripts/pin_order.py``, which also checks a
layout against it (``make pin-order-check``). Left to the placer, the
order moved with every placement (2,844 pins differ between runs trf 11
and 12). West and east pins reach the spine through the channels and the
north and south margins, and jog vertically in the 10 um side margins.

=======  ===========================  ===========================  ========
Edge     Ports                        Region                       Layers
=======  ===========================  ===========================  ========
west     ``ld_*`` and ``st_*``,       five slices, section 2.4     M4, M6
         alternating
east     ``res_*`` and ``opnd_*``,    five slices, section 2.4     M4, M6
         alternating
north    ``tile_*``, ``sts_*``,       level with the spine         M5
         ``s_axi_*``
south    clocks, resets, scan         level with the spine         M5
=======  ===========================  ===========================  ========

No pin lies on M7, which holds the reservation of section 3.

2.4 Pin slices
--------------

Each west and east edge is cut at the middle of every partition, so that
each slice faces exactly one passage, and each slice gets a share of the
edge's 1,030 pins in proportion to its length. Left free, the pin placer
puts them all level with the spine's centre, and the middle channel
overflows. The slices of the west edge are given below, and the east edge
is alike.

=================  ==================  ======
Slice (um)         Passage             Pins
=================  ==================  ======
0 to 42.24         south margin        125
42.24 to 130.56    south channel       260
130.56 to 218.88   middle channel      260
218.88 to 307.20   north channel       261
307.20 to 349.38   north margin        124
=================  ==================  ======

Each channel of 11.9 um offers about 248 M4 and 186 M6 tracks, so the 260
nets of a slice fit on M4 and M6 with room for the spine's own wiring,
while the margins of about 4 um take half as many nets on their 83 M4 and
62 M6 tracks with M2 beside them.

The handshake and poison pins of each stream (``ld_valid``, ``ld_ready``,
``ld_poison`` and their kin) are placed in the slice level with the
spine's centre. Each meets a single register or gate in the spine, some
with a fanout of 518, and from the end slices ``st_ready`` and
``st_valid`` missed setup by up to 46 ps (run trf 10).

3 Routing layers and the M7 reservation
=======================================

The top routes signals on M2 to M7, and M1 carries only the rails. M7
tracks stand 0.064 um apart from x = 0.016 um. Every third track, from the
first (``TRF_M7_RESERVED_PHASE`` = 0), is kept for the core's own buses by
a routing blockage of the track's width (0.032 um) over the whole die
height, 2,533 of 7,599 tracks on the present die. A wire on a neighbouring
track keeps the layer's minimum spacing of 0.032 um to the blockage, so the
two free tracks between blockages stay usable.

Every top-level M7 wire, supply included, is of minimum width on a free
track, because a wider wire needs 0.072 um spacing and covers a reserved
track (the design review, finding R10). The router places M7 wires on
tracks only.

Clock nets are routed on M4 to M7 at minimum width and spacing. The tree
is built without a non-default rule, because its double spacing of
0.064 um fits no free M7 track, each of which has a reserved track beside
it at 0.032 um. With the rule and clocks kept off M7, the gated branches
ran on M4 and reached 1,100 ps once routed (run trf 09).

4 Power grid
============

The grid is given below. The partitions block M1 to M6, so the grid leaves
out the straps below M7 wherever they would cross one. The M7 wires are the
top's supply pins and cross every partition's M6 supply straps, where the
partition's grid adds V6 cuts.

=====  ==============  ===========  ===========  ==========================
Layer  Use             Width (um)   Pitch (um)   Placement
=====  ==============  ===========  ===========  ==========================
M1     rails           0.018        0.54         on the rows
M2     rails           0.018        0.54         on the rows
M5     straps          0.120        5.4          spine, channels, margins
M6     straps          0.288        5.4          spine, channels, margins
M7     supply wires    0.032        5.376        VDD and VSS 42 tracks
                                                 apart, both on free tracks
=====  ==============  ===========  ===========  ==========================

The M7 pitch is 84 tracks, a multiple of three, so each pair keeps its
phase against the reservation. Cuts between M6 and M7 stand 0.078 um apart
along the strap, above the 0.045 um spacing of the kit's V6 rule.
Sign-off's static drop at this pitch is 0.43% on VDD and 0.45% on VSS,
within the top's 1% share, with ideal supplies on the M7 pins (run
trf 11).

5 Constraints
=============

5.1 Clocks and modes
--------------------

``constraints/trf.sdc`` serves every mode. The mode comes from
``SIGNOFF_MODE``, which sign-off sets. Synthesis and layout leave it unset
and get the flow mode, in which ``scan_en`` is free, so that the chain
paths are timed at the functional period and get hold repair.

The clocks of each mode are given below.

=======  ===========  ============  ===================  ===================
Mode     clk          aclk          ``scan_en``          Port budgets
=======  ===========  ============  ===================  ===================
func     1,000 ps     2,000 ps      0 by case analysis   section 5.2
shift    10,000 ps    10,000 ps     free                 2,000 ps on every
                                                         port
flow     1,000 ps     2,000 ps      free                 as func, but
                                                         580 ps on the
                                                         ``st_*`` outputs
                                                         and 520 ps on
                                                         ``st_ready``
=======  ===========  ============  ===================  ===================

The flow mode gives the store outputs 80 ps more outside the block than
the interface does, so that repair keeps their paths that much ahead of
sign-off's budget. The store data leave from the store return's head
registers, on another branch of the clk trunk than many registers. Flat
timing takes as its reference the register nearest the mean of all
registers, partitions' included, and with a reference on another branch
less shared clock path counts to the pessimism credit: it read
``st_data[191]`` 67 ps below the top's own sign-off (run trf 26). The
top's own reference also moves from build to build, and one build's
routed repair stage found ``st_data[259]`` at -24.8 ps (run trf 27).

``st_ready`` gets 20 ps more outside the block in the flow mode, for a
like reason. It selects the hold of every store head register, and the
head registers that stand in the west channels by the store data outputs
take it across the channel to the spine and back. Sign-off's extraction
reads those wires slower than the flow's: the routed repair stage read
``st_ready`` to ``u_st_return.head_word[348]`` 10.3 ps above sign-off in
run trf 28 and 16.3 ps above it in a build of run trf 29, where sign-off
read -13.7 ps; with the tighter budget, the next build read +13.2 ps
(run trf 29, builds c and d).

``aclk`` is ``clk`` divided by two outside the block, with rising edges
aligned at the ports. It is a clock of its own on the ``aclk`` port, and
paths between the two clocks are timed as ordinary paths of one ``clk``
period each, with no clock groups. Both clocks carry the specification's
uncertainty (30 ps setup, 8 ps hold), every mode a 5% derate early and late
on cells and nets, every input the driver BUFx4_ASAP7_75t_R and every output
5 fF.

The clock path transition is limited to 85 ps on both clocks, and the tree
is to be built to that limit at SS (the design review, finding R5). The SS
to TT slew ratio of the tree's buffers is 1.56, so 85 ps at SS reads about
55 ps at TT, inside the 60 ps limit on clock pins.

5.2 Port budgets
----------------

Each budget is the time outside the block, counted from the mean clock
arrival at the registers (``at_mean_arrival``), and is the same for the
interface's inputs and outputs. The minimum delay is 0 on every port.

================================  ======  ==============
Ports                             Clock   Outside (ps)
================================  ======  ==============
``ld_*``                          clk     450
``st_*``                          clk     500
``opnd_*``                        clk     350
``res_*``                         clk     350
``tile_*``                        clk     550
``sts_*``                         clk     500
``s_axi_*``                       aclk    900
``rst_n``, ``scan_en``,           clk     500
``scan_in[79:0]``,
``scan_out[79:0]``
``aresetn``, ``scan_in[80]``,     aclk    1,000
``scan_out[80]``
================================  ======  ==============

5.3 Exceptions
--------------

Every exception is listed below with its reason, which the SDC gives beside
it.

=====================================  ======  ================================
Exception                              Mode    Reason
=====================================  ======  ================================
``scan_en`` at 0 by case analysis      func    no functional path through the
                                               scan data pins and test enables
setup false path from ``scan_in[*]``   func,   every scan input feeds only scan
                                       flow    data pins, which ``scan_en`` low
                                               deselects, and the shift mode
                                               times their setup; hold stays
setup false path from ``scan_en``      flow    its tree of some 14,000 enables
                                               switches only at the shift
                                               period, where the shift mode
                                               times it; hold stays
=====================================  ======  ================================

The shift mode holds no exception. With ``scan_en`` free there, its tree
to the scan enables of the flops and partitions and to the test enables of
the clock gates is timed for setup and hold at the shift period, together
with the chains and the capture paths.

6 Scan
======

``DFFHQNx1`` to ``x3`` flops are swapped for ``SDFH`` flops of the same
flavour after the floorplan, with SE on ``scan_en``. After the
placement's repair the flops are traced to their clock port through clock
gates, buffers and inverters, and stitched by clock and place as given
below.

=========  ======  =================================================
Chains     Clock   Order
=========  ======  =================================================
0 to 63    clk     ``scan_in`` to a top flop, the partition's chain,
                   a second top flop, ``scan_out``
64 to 79   clk     sixteen vertical strips of equal count, each north
                   along its west half and south along its east half
80         aclk    one strip, in the same way
=========  ======  =================================================

The scan pins lie on the south edge, up to 300 um from a partition's chain
pins, and that wire alone missed functional setup by 42 ps into
``u_bank_0`` (run trf 10). Each partition chain therefore enters and
leaves through the top clk flop nearest the middle of its wire. Both keep
their function, and the leaving one is no crossing's first stage. The
port's output buffer moves over to the leaving flop.

Within each 20 um step of a strip, the flops of one clock net (a clock
gate's or the ungated clock's) follow one another, because the tree
clusters its leaves within about 20 um on each net. Ordered by place
alone, neighbours sat on different gated branches, and 8,405 of 9,274
hold buffers went to scan inputs (run trf 10). Still, neighbours on
different leaves of one branch kept 2,965 hold buffers (run trf 23), so
once the tree is built the clock tree hook reorders each chain by clock
leaf with the partition's script (``flow/scan_reorder.tcl``): a chain
keeps its flops, its first net and its last flop, and visits its leaves in
the order in which it first reached them. The top's scan-input hold
buffers fell to about 1,000 (run trf 24).

Both ends of every chain lie near the scan pins on the south edge. A flop
whose D comes from a flop of the other clock is the first stage of a
crossing, and is moved off the end of its chain. Chains hold at most 1,000
flops and invert at every stage, since SDFH has only QN. The RTL ties
``scan_out[80:64]`` low, and the stitch removes the tie cell. Synthesis
drives the remaining constant outputs from one tie cell, and each further
port on that net gets a tie cell of its own, so that no two ports share a
net.

7 Placement and repair
======================

The floorplan stage sets the ID's 16 revision ties dont_touch before the
tie repair (``flow/trf/floorplan_pre.tcl``), and after global placement
the unloaded tie of each bit is put beside its loaded partner
(``flow/trf/revision_ties.tcl``). Spare islands follow the placement's
repair (``flow/trf/place_repair.tcl``): the cells are legalized, and the
partition's script (``flow/spares.tcl``) places islands on a 30 um grid,
with islands for reach and two among the registers of each of
``u_control.u_arbiter``, ``u_regs`` and ``u_axi``, whose spare flops are
on ``aclk`` (design plan, section 9). The top takes its reach islands at
the legalized cells, which by then include the buffers that the repair
put on the port wires in the channels and side margins. Made after global
placement, the islands left 1,013 of those buffers more than 32 um from a
spare (run trf 28). Tried on a lattice of free places instead, they put
22 more islands in the side margins and channels where the port repeaters
run, and sign-off read the st_ready inputs at -1.7 ps (run trf 26); with
the store outputs' tighter flow budget (section 5.1) such a layout read
+16.9 ps of setup in sign-off, but flat timing read +1.5 ps on
``tile_valid`` (run trf 27, trial 6), so the islands stand at cells. The
scan chains and the port drivers follow the islands. The top holds 144
islands (72 on the grid, 66 for reach and 6 among registers), 3,024 cells
with 144 spare flops, which are stitched into the chains with the rest,
142 on ``clk`` and 2 on ``aclk``.

Global placement is timing and routability driven at a target density of
0.45. The cells fill about 15% of the 76,016 um2 left between the
partitions. At 0.60 they packed the spine's west half to 55 to 63% in
20 um squares and left its east half nearly empty, and global routing
overflowed there (run trf 10). The six channels between partitions are
kept out of global placement by soft blockages. Left open, their rows took
the write ports' skid registers and about 5,700 hold buffers, and the
middle channels overflowed by up to 9 tracks a gcell. With the rows cut
out of the channels instead, the port paths missed setup by 96 ps after
the tree, so the blockages stay soft and repair may still place a buffer
there.

After the flow's repair of slew, capacitance and fanout, the resize stage
runs a setup repair on placement wires, because the port and partition
paths cross up to 190 um and a single-drive flop cannot carry them. Hold
repair waits for the clock tree.

Repair buffers and inverters are RVT or LVT. With SLVT ones allowed they
made up most of the SLVT cells, and the share reached 29.2% of the
placed cells against the 32% limit before the clock tree. Synthesis keeps
every flavour for logic.

8 Clock tree and routing
========================

8.1 Clock tree
--------------

The top's clock distribution is built by ``flow/trf/clock_trunk.tcl`` on
the legal placement, ahead of the tree builder, which then grows only the
leaves below the taps. The script finds the clock pins, the partitions and
the clock gates by query and builds the structure below.

==================  ===========  ==========================================
Part                Cell         Placement
==================  ===========  ==========================================
root                BUFx16f      2 um inside the south ``clk`` pin
feed                BUFx16f      a repeater at most every 100 um from the
                                 root to the spine's centre
halves              BUFx16f      one at the south and one at the north
                                 half of the spine, both fed from the
                                 centre
row nodes           BUFx16f      one on the spine at each row of
                                 partitions, two from each half, so every
                                 row node lies the same wire and cells
                                 from the pin
partition taps      BUFx12f      3 um from each partition's clock pin, on
                                 the spine's edge, fed from its row node
band taps           BUFx12f      one on the spine at each row for the
                                 spine's own registers and gates
channel chains      BUFx16f      one a channel (the core's south and north
                                 edges counting as channels) on each
                                 side, fed from the centre, along the
                                 spine to the channel and then along it,
                                 a repeater at most every 100 um
channel taps        BUFx12f      one at the centre of the registers and
                                 gates of each 40 um span of a channel,
                                 the side margin's few joining the outer
                                 span of the nearest channel, fed from
                                 the chain's segment that passes it
gate copies         ICGx4        each of the 23 clock gates copied beside
                                 every group of at most 12 of its
                                 registers in a 20 um square (1,295
                                 gates in run trf 29), so no gated
                                 branch runs a trunk
``aclk`` tap        BUFx12f      at the centre of the ``aclk`` registers,
                                 fed from the south ``aclk`` pin by a
                                 repeater run
==================  ===========  ==========================================

Trunk cells and nets are kept from the tree builder and the repairs. The
tree builder gets the nets of the band, channel and ``aclk`` taps
(``-clk_nets``), builds to 40 ps of slew and leaves the gate copies' own
nets alone, since each drives at most 12 registers within 20 um. The
picture shows the clock wires of the final layout of run trf 29, without
the signal nets (``make trf-clock-picture``).

.. image:: images/trf_clock.png
   :width: 600

The segment length comes from the 85 ps limit of the SDC at SS. On the
routed trunk of run trf 14, a BUFx16f driving 73 to 96 um of clock wire to
the next one gave 29 to 52 ps at the next input, and the longest segment
that legalization left (151 um) gave 73.2 ps, so slew grows by about
0.5 ps a micron and reaches 85 ps near 170 um. Segments of 100 um or less
keep the trunk near 50 ps, with room for a detour. Runs drawn straight
from the centre to each channel tap crossed the partitions, legalization
moved their repeaters into the channels, and the last segment of the run
to the east edge of band 2 carried 130.0 um of routed wire, with 101.0 ps
at the next input in sign-off's extraction (run trf 28). The chains follow
the spine and the channels, where their repeaters stand on free rows, and
no trunk or chain repeater of run trf 29 stands more than 100.4 um from
its farthest load. The taps are BUFx12f, which drive a partition's clock
pin 3 um away or the leaves of one spine band or of one 40 um span of one
channel. Keyed by band alone, a tap served two channels 90 um apart, and
a gate copy on its own net 62 um away read 133.0 ps (run trf 28); each
channel tap's registers and gates of run trf 29 lie within 45.4 um of it.
Leaves built to 50 ps reached 80 ps at the gate copies' clock pins once
routed (run trf 12), and the tree builder's 40 ps keeps them under 75 ps
(run trf 14).

The partitions are timed against the clock insertion of their timing
views, midway between the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs at the slew that the pin sees. The views give
204 to 205 ps at SS and 109 ps at FF there, against the partition
sign-off run's mean register arrival of 219.4 ps and 113.9 ps (run trf
12, ``make bank-insertion``). The difference is the sign-off run's driving
cell on the partition's clock port, which the views leave out.

``flow/trf/clock_balance.tcl`` then lines the taps up. For every band,
channel and ``aclk`` tap it takes the mean arrival of the registers below
it at SS, and for every partition tap the pin arrival plus the view's
insertion. Each tap before the latest gets BUFx2 delay cells ahead of it,
rounded down in the first round and to the nearest in up to three more,
each of which measures the cell's delay anew. Placement estimates put the
end rows' registers 26 to 29 ps later than their routed wires do, so the
repair stage after detailed routing lines the taps up once more on the
extraction, to the mean of the top's ``clk`` registers (section 8.4).

Once the tree stands, the SDC is read again, so that the port budgets of
section 5.2 count from the mean register arrival, and setup and hold are
repaired. The settings are given below.

==============================  ==========  ================================
Setting                         Value       Reason
==============================  ==========  ================================
leaf slew aim at SS             40 ps       built to 50 ps, gate copies
                                            reached 80 ps once routed (run
                                            trf 12)
clock wire values               M4's        the platform's clock wire has
                                            0.145 fF/um, the routed M4 and
                                            M5 0.17 to 0.19
leaf cluster                    30 sinks,   as in the partition
                                20 um
non-default rule                none        section 3
delay cell                      BUFx2       about 23 ps at SS beside its
                                            tap
useful skew                     none        it spread the port registers
                                            over 146 ps (run trf 09)
hold margin                     10 ps       partition hold reads 4 to 6 ps
                                            worse in flat timing
==============================  ==========  ================================

The tree builder's own tree of run trf 11 put the partitions' registers
42 to 64 ps after the top's port registers and left 20 trunk pins of the
gated branches over 85 ps. A buffer every 40 um on the trunks made the
tree 22 levels deep, with 850 ps of insertion, and the tree builder's own
repair of clock wires over 60 um unbalanced it by 320 ps (run trf 10).

8.2 Clock gates on port enables
-------------------------------

The clock gates of the read FIFO entries, the port registers and the write
skid entries each clock a 513 or 518-bit register spread over the spine,
so they sit about 250 ps ahead of their registers in the tree. Their
enables once came from ``st_ready``, ``ld_valid`` and the other port
inputs, and missed setup by up to 155 ps after the tree (run trf 08). The
RTL now loads a free entry on every cycle that a row arrives or the port
is ready, and the port register's hold select sits below its gate, so no
port input reaches a clock-gate enable.

8.3 Global route
----------------

Signals and clocks are routed on M2 to M7 against the reservation of
section 3. The platform keeps back a quarter of every layer from the
router. M4 to M7 carry no cell pins, so only a tenth of them is kept back,
and the overflow fell from 499 to 149 tracks (run trf 10). The flow's own
repair of slew and wire length after global routing is off, because it
buffered some 47,000 nets for wire length that no limit asked for (run
trf 09). Setup and hold are repaired instead on the router's parasitics,
with an incremental route of the changed nets, and the timing of
section 10 is reported after that.

8.4 Detailed route and final
----------------------------

Detailed routing runs on 8 threads and follows the global route's guides,
and fill cells follow. A repair stage (``flow/trf/eco.tcl``) then extracts
the routed layout and reads the SDC against that extraction, so that the
port budgets' reference register is picked on routed latencies. It lines
the clock taps up on the extraction with delay cells (section 8.1),
repairs setup and then hold, holds every unchanged cell in place while the
new and resized ones are legalized, and routes their nets again after
each of the two steps. A tap whose registers lie more than half a delay
step after the target loses delay cells, since the cells put there on
placement estimates can be too many once the trunk is routed: the 26
registers behind ``clk_tap_band_2_east_3`` read 29 ps after the target
on this extraction, and sign-off, whose extraction reads the long east
trunk runs 15 to 20% slower than this stage's, put a result port
register among them 55.7 ps after the port registers' mean, against the
50 ps limit (run trf 27); with its delay cell taken out the tap lies
1.8 ps before the target. Delay cells stand beside their tap, whose
input then takes the cell ahead, which stands there too, or the segment
of the chain or the row node that passes nearby, so a
removal leaves the tap's nets no longer. Ahead of the repair the stage also moves any
port register whose clock arrival, midway between early and late as
sign-off measures it, lies more than 20 ps after the port registers'
mean at SS or at FF to the clone of its own clock gate that arrives
nearest the mean at SS, within 60 um, because sign-off read 51.6 ps on
result port registers that had spilled into an east channel, at the end
of the longest trunk run (run trf 26). The trim leaves the rest of the
limit to the difference between the two extractions. Two other cures were tried there and taken out: a delay cell
ahead of the store head gate clones, which cost hold buffers on the
st_ready paths it was to help, and taking out the leaf buffers of late
gate clones, which loaded the channel tap and made its other registers
later. A third, which gave every cell on an st_ready path with less than
12 ps of setup its SLVT twin, read 7 ps better in the flow than in
sign-off and left sign-off 1.9 ps worse than without it (run trf 26,
builds d and e), and was taken out too. The stage keeps 25 ps of hold, because its
extraction spreads a long wire's coupling along it where sign-off's puts
it at the far end, and sign-off read the port inputs' hold at FF up to
21 ps below this stage on the same layout (run trf 12). Metal fill and the
final report follow, and the final report's extraction gives
``6_final.spef``. The GDS is written from the final DEF with the
partition's own GDS merged in, whose SRAMs are empty stubs. The final
stage drops the M7 routing blockages, so the floorplan check judges the
final layout's M7 wires instead.

9 Checks
========

``scripts/check_top_floorplan.py`` holds the DEF of a stage and
``flow/trf/config.mk`` to the rules below and exits 1 when one fails, 2 when
it cannot run. It reads the DEF with the readers of the partition's
``scripts/check_floorplan.py``. ``--only`` selects rules.

==========  ==============================================================
Rule        Holds
==========  ==============================================================
partitions  the eight instances, their columns, order and orientation,
            pin edges facing the spine, channels at most 12 um, a spine of
            160 to 170 um, a die of 1.3:1 to 1.5:1
pins        every signal pin on its interface's edge and layers, supply
            pins on M7 only
layers      routing layers M2 to M7 in the settings, no wire or pin above
            M7
m7          a blockage along every reserved M7 track, every M7 wire of
            minimum width, vertical and on a free track
chains      chains 64 to 79 on clk and 80 on aclk, from ``scan_in`` to
            ``scan_out`` of the same index, one clock each, at most 1,000
            flops, no end on a crossing's first stage, every scan flop in
            a chain
==========  ==============================================================

``make trf-check-cases`` runs the m7 rule on
``tests/cases/trf_m7_wide_strap.def`` (a 0.16 um supply wire and one on a
reserved track) and the layers rule on ``tests/cases/trf_wire_above_m7.def``
(wires on M8). It passes only when both are refused.

10 Status
=========

The top was taken through every stage to a GDS with the partitions' own
merged in, rebuilt from a clean checkout and signed off in full by
``make signoff``, with every check of the project's own passing, in
release 1.5's run (run trf 29). The figures of its final layout are given
below. Sign-off's figures are its own extraction and timing, one corner a
session.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
synthesized cells              42,913, of them 15,053 registers
cells of the final layout      80,914 without taps, spares and fill, of
                               them 1,872 hold buffers and 1,295 clock
                               gates
SLVT share                     3.4% of the top, 6.6% of all levels
global route overflow          210 tracks, none left after detailed
                               routing
routed layout                  no router violation after the repair stage
setup WNS at SS                +13.2 ps (sign-off)
hold WNS                       +12.1 ps at FF, +20.3 ps at TT, +25.3 ps
                               at SS (sign-off)
clock slew, own check          71.5 ps at SS, 62.8 ps at TT, 59.4 ps at
                               FF, against the SDC's 85 ps
port register skew             25.8 ps from the mean (sign-off), against
                               50 ps
mean clock latency             501.0 ps at SS (sign-off)
flat timing of both levels     pass: partitions -21.1 to -4.4 ps from the
                               port registers at SS
=============================  ==========================================

The picture shows the cell density of the final layout of run trf 29
(release 1.5).

.. image:: images/trf_final.png
   :width: 600

11 Revision B0 by ECO
=====================

B0 (design plan, section 8) is built on A0's final routed top by a
scripted stage, ``make trf-b0-eco trf-b0-final`` (scripts in
``flow/trf_b0``), which writes to ``build/trf_b0`` and leaves A0's build
alone. It runs again when A0's final database, its constraints, either
netlist or the scripts change.

1. B0's sources are synthesized with A0's script and settings.
2. Every register's D function is compared between A0's netlist, A0's
   layout and B0's netlist, net by net, and each equality that the patch
   relies on is proved by SAT. The stage stops before any edit if A0's
   layout does not match A0's netlist (the bad case
   ``make trf-b0-eco-case``).
3. Only the cones whose functions differ are brought in. A new cell's
   input joins an A0 net of the same function, leaving aside the nets of
   gates in the changed cones' fanout unless a register, a macro or a
   port drives them. New cells are placed at the centroid of the nets
   they join, in sites freed by taking out fill and decap within 2 um, and
   legalized with every A0 cell locked, so that no A0 cell moves.
4. New flops go on the clock leaf of the register next to them and into
   the scan chain beside it; the chain report is written again.
5. The touched nets' wires are destroyed and routed incrementally, fill
   is placed again, and the layout is extracted. Repair runs only if the
   patch left setup or hold inside the routed repair stage's margins of
   10 ps. On release 1.0's A0 it did not; on run trf 21's it resized one
   cell.
6. The final report, netlist and GDS merged with the partition's GDS are
   written as for A0.

Run trf B0 01 (record in ``runs/``): 62 patch cells and 3 flops added, 28
cells left without a load removed, none of A0's moved or resized, the
wires of 141 nets destroyed and routed again (sign-off's frozen check
counts 240 nets whose routing changed), setup +19.4 ps at SS and hold +13.6 ps at FF on the ECO's
own extraction, 388 s. Its sign-off and own checks are run trf B0 02.
Run trf B0 03 made the ECO again on run trf 21's top: 77 patch cells, 2
inverters and 3 flops, 30 cells removed, none of A0's moved (one resized
by repair), setup +12.9 ps at SS and hold +12.3 ps at FF on its own
extraction, 359 s, with its sign-off recorded.
