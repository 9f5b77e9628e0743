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
content of one of its inputs has changed. Layout runs on 4 threads
(``TRF_THREADS``).

=========================  =============================================
Stage                      Work
=========================  =============================================
synthesis                  RTL to gates at SS, three flavours, the
                           partition as a black box or its slow view
1_synth                    netlist read into the database
2_1_floorplan              die, rows, tracks, flop swap to scan flops,
                           pin sides
2_2_floorplan_macro        partitions placed by name
2_3_floorplan_tapcell      rows cut round the partitions, taps
2_4_floorplan_pdn          power grid, then the M7 reservation
3_1 to 3_3                 global placement, pins, global placement with
                           pins, scan stitch by clock and location
3_4_place_resized          repair of slew, capacitance and fanout, then
                           setup repair on placement wires
3_5_place_dp               legal placement
4_1_cts                    clock tree, SDC read again against it, useful
                           skew, setup and hold repair
5_1_grt                    global route, setup and hold repair on the
                           router's parasitics, timing report
=========================  =============================================

The make targets are ``trf-synth``, ``trf-floorplan``, ``trf-place``,
``trf-place-timing`` (report at SS and FF), ``trf-cts``,
``trf-cts-timing``, ``trf-grt``, ``trf-grt-timing``,
``trf-check-floorplan``, ``trf-check-cases``, ``trf-picture`` and
``trf-route-picture``. ``trf-run TRF_SCRIPT=FILE`` runs a script of one's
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

Pins follow the edges of the interface definition, section 2. They are
placed after a first global placement, inside the regions below, which are
set once the partitions are placed. West and east pins reach the spine
through the channels and the north and south margins, and jog vertically
in the 10 um side margins.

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
along the strap, above the 0.045 um spacing of the kit's V6 rule. The
drop at this pitch has not been analysed yet.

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
shift    10,000 ps    10,000 ps     1 by case analysis   2,000 ps on every
                                                         port
flow     1,000 ps     2,000 ps      free                 as func
=======  ===========  ============  ===================  ===================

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

The exceptions are listed below with their reasons. Each has its reason
beside it in the SDC.

=====================================  ======  ================================
Exception                              Mode    Reason
=====================================  ======  ================================
``scan_en`` at 0 by case analysis      func    no functional path through the
                                               scan data pins and test enables
``scan_en`` at 1 by case analysis      shift   only the chains are timed
setup false path from ``scan_en``      flow    its tree of some 14,000 enables
                                               switches only at the shift
                                               period, where the shift mode
                                               times it; hold stays
=====================================  ======  ================================

6 Scan
======

``DFFHQNx1`` to ``x3`` flops are swapped for ``SDFH`` flops of the same
flavour after the floorplan, with SE on ``scan_en``. After global
placement the flops are traced to their clock port through clock gates,
buffers and inverters, and stitched by clock and place as given below.

=========  ======  =================================================
Chains     Clock   Order
=========  ======  =================================================
64 to 79   clk     sixteen vertical strips of equal count, each north
                   along its west half and south along its east half
80         aclk    one strip, in the same way
=========  ======  =================================================

Both ends of every chain lie near the scan pins on the south edge. A flop
whose D comes from a flop of the other clock is the first stage of a
crossing, and is moved off the end of its chain. Chains hold at most 1,000
flops and invert at every stage, since SDFH has only QN. The RTL ties
``scan_out[80:64]`` low, and the stitch removes the tie cell. Chains 0 to 63
run inside the partitions.

7 Placement and repair
======================

Global placement is timing and routability driven at a target density of
0.60. The cells fill about 15% of the 76,016 um2 left between the
partitions, so they gather round the spine's centre and the ports rather
than spread. After the flow's repair of slew, capacitance and fanout, the
resize stage runs a setup repair on placement wires, because the port and
partition paths cross up to 190 um and a single-drive flop cannot carry
them. Hold repair waits for the clock tree.

Repair buffers and inverters are RVT or LVT. With SLVT ones allowed they
made up most of the SLVT cells, and the share reached 29.2% of the
placed cells against the 32% limit before the clock tree. Synthesis keeps
every flavour for logic.

8 Clock tree and global route
=============================

8.1 Clock tree
--------------

The tree is built on the legal placement. The tree builder reads each
partition's clock insertion from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its Liberty and balances the top's
registers against the partition's internal flops. At SS a partition's
clock pin is reached at 284 to 330 ps, and its insertion of about 160 ps
puts its flops level with the top's port registers at 450 to 475 ps. The
top has no SRAMs, so there is no macro tree of its own.

Once the tree stands, the SDC is read again, so that the port budgets of
section 5.2 count from the mean register arrival. Useful skew is then
spent on the built tree, and setup and hold are repaired. The settings
are given below.

==============================  ==========  ================================
Setting                         Value       Reason
==============================  ==========  ================================
slew aim at SS                  60 ps       on placement wires, to leave
                                            room under the 85 ps limit for
                                            the routed detours
leaf cluster                    30 sinks,   as in the partition
                                20 um
non-default rule                none        section 3
useful skew on the built tree   250 ps      section 8.3
hold margin                     10 ps       partition hold reads 4 to 6 ps
                                            worse in flat timing
==============================  ==========  ================================

8.2 Global route
----------------

Signals and clocks are routed on M2 to M7 against the reservation of
section 3. The flow's own repair of slew and wire length after global
routing is off, because it buffered some 47,000 nets for wire length that
no limit asked for (run trf 09). Setup and hold are repaired instead on
the router's parasitics, with an incremental route of the changed nets,
and the timing of section 10 is reported after that. Nothing repairs slew
after the route yet, and the gated clock branches break the 85 ps limit
there.

8.3 Clock gates on port enables
-------------------------------

The clock gates of the store and operand return FIFOs and of the load and
result ports each clock a 518-bit entry spread along a channel, so they
sit about 250 ps ahead of the registers in the tree. Their enables come
from ``st_ready`` and the other port inputs, whose budgets count from the
mean register arrival. The enables from ``st_ready`` therefore lose about
250 ps against ideal clocks, and they are the worst paths after the tree
and after global routing. Useful skew recovers part of it. A full cure needs the enables
registered, or the gates moved below their own branches, which is a change
of the RTL.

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

The first runs were made before the partition's own abstract and views
existed, against a stand-in abstract and a budget timing model. The last
runs used the abstract and the SS and FF views that the partition wrote
from its routed layout at WQ_DEPTH 2. The runs are recorded in
``runs/trf_*.rst``, and the figures after global routing are given below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
synthesized cells              40,957, of them 14,537 registers
cells after global route       94,036 and 12,044 taps
SLVT share                     3.0%
setup WNS and TNS at SS        -142.9 ps and -1,980.6 ps, clock-gate
                               enables from ports (section 8.3)
hold WNS at FF                 +10.0 ps
clock slew at SS               271.9 ps worst, 179 pins behind the
                               gates over 85 ps
data slew at SS                74 pins over the library's 320 ps
port register skew             146.8 ps at SS, 84.4 ps at FF
global route overflow          5,609 tracks after repair, against the
                               0.25 layer adjustment
=============================  ==========================================

Setup at SS, the slew limits and the overflow are not yet met, so
detailed routing, fill, the final report and the GDS merge with the
partition have not been run. The picture shows the cell density after
global routing.

.. image:: images/trf_route.png
   :width: 600
