.. ==========================================================================
.. plan.rst             specification, floorplan and clocking of trf
.. ==========================================================================

============================
Majorca-TRF design plan
============================

1 Design
========

Majorca-TRF is the tile register file of the matrix extension, one per
core, on ASAP7 at 1.0 GHz. Its ports, registers and cycle behaviour are
defined in the interface definition, which this plan implements. The
block has two levels. The bank partition ``trf_bank`` is hardened once and
placed eight times as ``u_bank_0`` to ``u_bank_7``, where ``u_bank_b``
holds bank b. The top level ``trf`` holds the control and steering logic.

The RTL of revision A0 is frozen at the commit that adds the revision
ties (release 1.3), before it at the commit that gates the SRAMs' clock
(release 1.2), and before that at commit 8d61217. It was first frozen
at commit 4666eff, after changes that each had a reason from a report or a
failing check. The clock-gate enables of the read FIFO, port and skid
registers no longer take a stream port (the top's first clock tree, run
trf 08), and the AXI responses are gated by their valids (the four-state
reset check). The freeze moved three times. The load skid of three beats
(section 7.1) came in because the workload's mean over seeds 1 to 30 was
3.388 rows a cycle against the required 3.4 on the first frozen RTL.
The clock gate of the partition's SRAMs (section 4) came in because the
SRAMs' clock pins drew 64.6 mW of the 218.4 mW of release 1.1, charged on
every edge while the SRAMs were enabled in 43% of the cycles (run trf 23).
The revision-tie wrapper of the ID register (section 9.6) came in for
release 1.3, because synthesis folded the revision field into the register
block's read logic, so that even a new revision number needed new cells
in the base layers. With three load beats and ``ld_valid`` held high
from cycle R+72, ``ld_ready`` falls in cycle R+75, where two beats lowered
it in R+74 (interface definition, section 4.4; design review, finding W1).
For release 1.4 the register block holds an ERR_STATUS clear for a cycle,
so that an error event in the cycle before the clear shows before the
clear lowers it, and counts LOAD and RESULT rows from the write ports'
registered pulses, two cycles after the issue as every other event
(interface definition, sections 4.8, 7.2 and 7.3). The SRAMs' clock
gate, the revision ties and the register block's change move no port.
Release 1.0 was built from the first freeze and release 1.1 from commit
8d61217. Any later change of the RTL needs a reason from a report, a
review or a failing test, and is made as an ECO or in a new layout of
every revision that it reaches.

2 Microarchitecture
===================

2.1 Units
---------

The top contains the units below, placed along the spine in data-flow
order. Each is one module in one file under ``rtl/``.

====================  ===================================================
Module                Content
====================  ===================================================
trf                   top level, unit instances, port gating
trf_reset             reset boundary registers, cross-domain copies,
                      reset tree, initialization counter
trf_control           op input, tile table, interlock, four row
                      generators, bank arbiter, status
trf_write_port        input skid and write bus register of one write
                      stream (two instances)
trf_bank_steer        per-bank request registers and write select
trf_read_return       return pipeline, 8:1 select, credit FIFO and port
                      register of one read stream (two instances)
trf_regs              clk side of the register block
trf_axi_slave         AXI4-Lite slave, aclk side of the register block
trf_clock_gate        wrapper of the ICG cell
====================  ===================================================

``trf_control`` may hold submodules of its own (``trf_tile_table``,
``trf_row_gen``, ``trf_arbiter`` and so on). The partition contains the
units below.

====================  ===================================================
Module                Content
====================  ===================================================
trf_bank              partition top, input and output registers,
                      initialization, read pipeline
trf_bank_queue        write-holding queue with forwarding
trf_bank_ecc_encode   SEC-DED encoder of one half
trf_bank_ecc_check    syndrome of one half
trf_bank_ecc_correct  correction of one half
trf_sram_64x256       wrapper of fakeram7_64x256
trf_sram_64x21        wrapper of fakeram7_64x21
====================  ===================================================

2.2 Pipeline
------------

The operand read pipeline is given below, counting from the cycle of the
OPERAND op handshake. The grant cycle is called g (cycle 2 here).

=====  ========================================================  ==========
Cycle  Step                                                      Place
=====  ========================================================  ==========
0      op sampled into the op register                           spine north
1      queue bypass, tile table read, generator loaded           spine centre
2 (g)  request, grant, pointer advance                           spine centre
3      request registers drive the partition inputs              spine edge
4      input register; SRAM address set up and clocked;          partition
       forwarding compare and capture of the matched entry
5      SRAM data, syndromes, forwarded row held beside it        partition
6      correction, poison, mask, forward select, output reg.     partition
7      read bus, 8:1 select, FIFO bypass into the port register  spine east
8      row valid at the east edge                                port
=====  ========================================================  ==========

This is eight cycles against the limit of nine. Store reads follow the same
pipeline to the west edge. A write issued in cycle g leaves the skid at edge
g+1 for the write bus register, is selected onto its partition's inputs in
cycle g+1, is captured at edge g+2, and is queued at edge g+3.

2.3 Unit interfaces
-------------------

Signals between top units are named below. Every "issue" signal is
combinational in the grant cycle g, from the arbiter loop, and is
registered by its receiver at edge g+1.

For each stream x in ``ld``, ``st``, ``opnd`` and ``res``,
``trf_control`` drives the following.

=====================  =====  =============================================
Signal                 Width  Meaning in cycle g
=====================  =====  =============================================
x_issue                1      a row of stream x is issued
x_issue_bank_row       1      it is a bank row (else a zero row)
x_issue_bank           3      its bank
x_issue_entry          6      its entry
x_issue_bytes          7      the op's copied bytes
x_issue_last           1      it is the op's last row (st, opnd only)
x_issue_tag            4      the op's tag (st, opnd only)
=====================  =====  =============================================

``trf_control`` takes from the datapath ``ld_beat_avail`` and
``res_beat_avail`` (the skid holds a beat in this cycle),
``st_credit_avail`` and ``opnd_credit_avail`` (a credit is free in this
cycle), and ``st_take_last``, ``st_take_tag``, ``opnd_take_last`` and
``opnd_take_tag`` (the row taken at the port in this cycle is the last of
its op, with that op's tag). It drives the tile and status ports itself.

For the register block, ``trf_control`` drives ``op_error`` (one-cycle
pulse), ``bank_waits_inc`` (3 bits, bank rows requested and not granted in
this cycle), ``stream_state`` (13 bits, as STREAM_STATE) and the tile
table's second read port, ``table_rd_index`` (4 bits, in) to
``table_rd_data`` (30 bits, out, combinational, as TILE_n).

``trf_write_port`` holds the input skid (three beats for LOAD, two for
RESULT) and, from edge g+1, the write bus register: ``bus_valid`` (a bank
row is on the bus in cycle g+1), ``bus_bank``, ``bus_entry``,
``bus_bytes``, ``bus_data`` (512 bits) and ``bus_poison``. It drives ``beat_avail`` and the port's ready, and a
``beat_taken`` pulse for the performance counters.

``trf_bank_steer`` registers, for each bank, the read request from the
issue signals of ``st`` and ``opnd`` and the write select from those of
``ld`` and ``res``, and drives each partition's request inputs in cycle
g+1 with the selected write bus. It takes ``inject_armed``,
``inject_a``, ``inject_a_en``, ``inject_b`` and ``inject_b_en`` from the
register block, attaches the flips to the first bank-row write issued
while armed, RESULT first, and returns ``inject_take``, a pulse in that
grant cycle.

``trf_read_return`` carries each issued row's bank, zero flag, last flag
and tag for five cycles, selects the bank's read data in cycle g+5, and
writes the port register or its FIFO at edge g+6. It counts credits and
drives ``credit_avail``, ``take_last``, ``take_tag`` and ``beat_taken``.

``trf_regs`` takes from each bank ``rd_valid``, ``rd_poison``,
``rd_corrected``, ``rd_uncorrectable``, ``rd_entry`` and ``rd_syndrome``,
the four ``beat_taken`` pulses, ``op_error``, ``bank_waits_inc``,
``stream_state``, ``inject_take`` and the table read port, and drives
``err_any`` (ERR_STATUS is not zero) and the inject fields.

2.4 Partition interface
-----------------------

The partition's ports are listed below. Requests are driven by the top in
cycle g+1 and captured at edge g+2. The returned row and its error report
are driven from the output register in cycle g+5.

=======================  =====  =====  ======================================
Port                     Dir    Width  Function
=======================  =====  =====  ======================================
clk                      in     1      clock
rst_n                    in     1      reset from the top's tree, registered
                                       once inside
scan_en                  in     1      scan shift enable, test enable of
                                       every clock gate
scan_in                  in     8      scan chain inputs
scan_out                 out    8      scan chain outputs
req_rd_valid             in     1      read request
req_rd_entry             in     6      read entry
req_rd_bytes             in     7      bytes kept in the returned row
req_wr_valid             in     1      write request
req_wr_entry             in     6      write entry
req_wr_bytes             in     7      bytes kept in the written row
req_wr_data              in     512    write row
req_wr_poison            in     1      write poison
req_wr_flip_a            in     10     injected bit A index
req_wr_flip_a_en         in     1      flip bit A
req_wr_flip_b            in     10     injected bit B index
req_wr_flip_b_en         in     1      flip bit B
rd_valid                 out    1      a read row is returned
rd_data                  out    512    returned row
rd_poison                out    1      returned row is poisoned
rd_corrected             out    1      a half was corrected, none
                                       uncorrectable
rd_uncorrectable         out    1      a half was uncorrectable
rd_entry                 out    6      entry of the returned row
rd_syndrome              out    20     [9:0] low half, [19:10] high half,
                                       each {e, s[8:0]}
=======================  =====  =====  ======================================

Inside, the request input register captures the inputs at edge g+2. In
cycle g+2 a read sets up and clocks the SRAMs (edge g+3), and the queue is
searched for the newest entry of the read's entry number, whose row and
poison are captured at edge g+3. If no read is present and the queue is
not empty, the oldest entry drains to the SRAMs instead, encoded, with its
flips applied. A write in the input register is queued at edge g+3, after
the search and the drain. In cycle g+3 the SRAM words are checked and the
syndromes registered at edge g+4. In cycle g+4 the halves are corrected,
the forwarded row is selected on a hit, bytes past ``req_rd_bytes`` are
cleared, and the output register is loaded at edge g+5. ``rd_data`` holds
its value between reads. ``rd_valid`` and the error flags are high for one
cycle with each returned row.

After reset, the partition writes zero to its entries 0 to 63 in the 64
cycles after its own reset register releases, one entry a cycle. The top
sends no request before cycle R+72 (interface definition, section 6).

2.5 Reset distribution
----------------------

``rst_n`` is registered at the boundary. The boundary register's output
gates every ready and valid output of the clk-domain ports at once, and
feeds the tree. One further register stage (several copies at one depth)
resets the top's units, and each partition registers its copy once more.
For the first edge R that samples ``rst_n`` high, the boundary register is
high in cycle R, the top's units leave reset in cycle R+1, and the
partitions in cycle R+2. The initialization counter opens the ports in
cycle R+72.

``trf_reset`` drives ``rst_port_n`` (the boundary register), ``rst_unit_n``
(the top's units), ``rst_bank_n`` (8 bits, one for each partition),
``port_open`` (a register, high from cycle R+72 and low from the first edge
that samples ``rst_n`` low), and ``areset_clk_n`` (``aresetn`` registered
into the clk domain). In the aclk domain it drives ``arst_unit_n`` (the
boundary register of ``aresetn``) and ``rst_aclk_n`` (``rst_port_n``
registered into the aclk domain).

Because the clocks are synchronous, each copy into the other domain is a
single register, and its path is timed as an ordinary path between the
clocks.

3 Floorplan
===========

3.1 Partition
-------------

The partition is sized from its cells and macros at 52% utilization,
counting standard cells with taps and clock and repair buffers plus the
macros, over the core. The first estimates and the figures of the routed
layout at a write-queue depth of two (run bank 08) are given below.

==================================  ==============  ======================  ====================
Item                                Estimate        Basis                   Layout, depth 2
==================================  ==============  ======================  ====================
two fakeram7_64x256, 33.25 x 46.8   3,112 um2       LEF                     3,112 um2
one fakeram7_64x21, 5.51 x 11.2     62 um2          LEF                     62 um2
standard cells                      2,900 um2       19,000 cells            2,690 um2 routed
core area at 52%                    11,680 um2      (3,174 + 2,900) / 0.52  11,187 um2, 52.4%
core at 2:1                         153 x 76.5 um                           149.58 x 74.79 um
==================================  ==============  ======================  ====================

The two data SRAMs stand face to face in the part of the core away from the
spine edge, with their pin edges towards each other and an ECC column of
about 40 um between them for the encoder and syndrome trees (the design
review, finding R6). The pair and the column take 33.25 + 40 + 33.25 =
106.5 um of the 153 um width. The check SRAM stands at the far end of the
column. The remaining 46 um next to the spine edge holds the input
register, the write-holding queue and the output register.

Every signal pin lies on the spine edge. The partition has 1,124 signal
ports: 563 request inputs, 542 read outputs and 19 for clock, reset and
scan. The 76.5 um edge has 1,593 M4 tracks (0.048 um pitch) and 1,195 M6
tracks (0.064 um pitch). With a pin on every second M4 track and every
third M6 track the edge holds 796 + 398 = 1,194 pins, which leaves 6% spare.

The nets from the spine-edge registers to the ECC column cross the nearer
SRAM. The write side carries 533 data and check bits to both SRAMs and the
read side 533 bits back, about 1,070 nets. Over the SRAM's 46.8 um height
M5 (vertical) has no use for them, so they run on M6 over the macro (731
tracks in 46.8 um) and on M4 and M6 in the 29.7 um above and below it.

3.2 Top level
-------------

The top is about 1.4:1 with the partitions in two columns of four around a
vertical spine. Each partition's pin edge faces the spine, so the east
column is mirrored about the vertical axis.

==========================================  ============  ==============
Item                                        Value         Basis
==========================================  ============  ==============
column height                               342 um        4 x 76.5 + 3 x 12
die height with north and south margins     350 um
spine width                                 165 um        section 3.3
die width                                   490 um        2 x 153 + 165 + 2 x 10
aspect ratio                                1.40
==========================================  ============  ==============

The spine holds, from north to south, the tile-op input, tile table and
register block, then the generators and arbiter at its centre with the
read steering, and the clock root and scan ports at its south end. Load and
store pins are spread along the west edge, operand and result pins along
the east edge, and reach the spine through the channels and the north and
south margins, with a 10 um margin on each side for the vertical jogs.

3.3 Spine wiring
----------------

The top routes on M1 to M7, and every third M7 track is kept free for the
core's own buses as a routing blockage. Every top-level M7 wire, supply and
clock included, is of minimum width (0.032 um) on a free track, since a
wider wire blocks its neighbours (the design review, finding R10).

Eight 512-bit read buses and two 512-bit write buses meet in the spine. The
write buses run its length on M5 and M7, 1,026 wires including poison,
entry and bytes. At 0.048 um on M5 and two thirds of 0.064 um tracks on M7,
a spine of 165 um offers 3,437 M5 and 1,718 M7 tracks, so the lengthwise
buses use about 20% of them. The read buses enter from the sides on M4 and
M6 over the partitions' pin edges and end at the two 8:1 selects. The store
and load rows (1,030 wires) leave westwards through the three channels and
two margins on M2, M4 and M6, since the partitions block every layer up to
M6 and M7 runs north and south. A 12 um channel has 250 M4 and 187 M6
tracks, so five passages give 2,185 tracks on those layers for 1,030 nets.
The same holds on the east side for operand and result.

4 Clocking
==========

``clk`` enters at the south edge in the spine. A trunk of repeaters runs
north to the spine's centre, splits there into a south and a north half,
and each half into two row nodes, one level with each row of partitions,
so that every row node lies the same wire and cells from the pin. Each
row node feeds a driver beside each of its two partitions' clock pins and
a tap for the spine's own registers of that row. The few registers in
the channels get a tap at their centre, fed from the trunk's centre.
Repeaters stand at most 100 um apart, which keeps the trunk near 50 ps of
slew at SS against the SDC's 85 ps. Each clock gate is copied beside every
group of at most 12 of its registers, so that no gated branch runs a
trunk of its own, and the tree builder grows only the leaves below the
taps.

The top's registers are lined up with the partitions' internal registers.
Each partition counts with the clock insertion of its timing view at SS
(about 225 ps with the SRAMs' clock gate, 205 ps before), and each tap
gets delay cells until the mean arrival of its registers lies within half
a cell (about 12 ps) of its target, once on placement estimates and again
on the routed layout's extraction.
Registers on port paths are held within 50 ps of their clock's mean
arrival, the partitions' registers within 50 ps of the top's port
registers, and clock slew at register pins within 60 ps at TT. The SDC
also limits clock-path slew to 85 ps, and a project script measures it at
every clock-tree pin at each corner and mode (the design review, finding
R5).

``aclk`` has its own tree below a tap at the centre of the register
block at the spine's north end, fed from its south pin by a run of
repeaters, and the balance lines it up with ``clk``. Paths between ``clk`` and ``aclk`` are timed as ordinary paths between
related clocks, since ``aclk`` is ``clk`` divided by two with rising edges
aligned. Each such path has one full ``clk`` period.

Clock gates are ICG cells behind ``trf_clock_gate``, used on queue entries,
FIFO and skid entries, the write bus registers, valid-qualified wide
pipeline stages, the partition's output register and the partition's three
SRAMs, which are clocked only in cycles with an access. Their test enable
is ``scan_en``.

Scan is full, with SDFH flops (QN only, so chains invert) and no
asynchronous reset anywhere. Chains hold at most 1,000 flops and never mix
clocks. Each partition has eight chains ending at its own scan ports, the
top has sixteen ``clk`` chains and one ``aclk`` chain. In the ``shift``
mode both clocks run at 100 MHz with ``scan_en`` high.

5 Resets
========

Both resets are synchronous and registered at the boundary, then
distributed through registered stages (section 2.5). A reset reaches every
register of its domain within three edges, and the pipelines are cleared by
their valid bits, so one edge of reset at each register suffices. The
minimum lengths of the interface definition therefore come from the other
domain. ``rst_n`` must be low for four ``clk`` cycles so that the aclk side
samples it at two ``aclk`` edges, and ``aresetn`` must be low for two
``aclk`` cycles, which the clk side samples at four ``clk`` edges.

After ``rst_n`` each partition writes its 64 entries in cycles R+2 to R+65.
The ports open in cycle R+72, which leaves six cycles of margin before the
first request can reach a partition (cycle R+75 at the earliest).

6 Power
=======

A macro's clock pin draws its energy on every edge, enabled or not, and
the SRAMs are enabled in 43% of the workload's cycles. Each partition
therefore clocks its three SRAMs through one clock gate whose enable is
the SRAM enable (initialization writes, reads and queue drains), with
``scan_en`` as its test enable. It took the partition's power at SS on
the workload from 20.60 to 15.97 mW and the block's from 218.4 to about
181 mW (runs trf 23, bank 11 and trf 24). Of the rest, the partitions'
SRAMs keep 8.6 mW of fixed power each, and the largest part of the top's
own power is the switching of the long spine nets and their repeaters.

The static IR-drop limit of 2% per rail is shared as 1.0% in the partition,
fed at its M6 supply pins, and 1.0% in the top, fed at its M7 supply wires.
Drop is counted at SS with 4 mW for each 64x256 SRAM and 0.6 mW for each
64x21. Power enters the top on minimum-width M7 supply wires on free
tracks, which also join the partitions' M6 straps.

7 Budgets
=========

The sizes below were first estimates, and the first synthesis of each
level is given beside them. The partition comes out under its estimate at
every queue depth, because a queue entry costs about 540 flops and 1,000
cells rather than 1,500, and the ECC trees are smaller than planned. The
top comes out over its estimate, because the two read FIFOs with their 8:1
selects take about 10,600 cells each and the write steering about 6,200.

==============================  ================  ======================  ======================
Item                            Planned           First synthesis         Limit or target
==============================  ================  ======================  ======================
partition cells                 19,000 (depth 2)  11,120 / 11,647 /       38,000 in the limits
                                                  12,658 at depth 1/2/3
top cells                       25,000            about 40,000            34,000 in the limits
SLVT share                      under 32%         see the flow documents  each level and in all
throughput                      3.4 rows a cycle  3.403 at depth 2        3.4 (3.2 at depth 1)
operand latency                 8 cycles          8 cycles                at most 9
IR drop                         1.0% + 1.0%       not measured            each level's limit
==============================  ================  ======================  ======================

The write-queue depth is two. With the load skid of three beats (section
7.1) the workload moves 3.439 rows a cycle there in the mean over seeds 1
to 30. At three the partition would come nearest its cell estimate and the
workload moves 3.466, for about 1,000 cells more in each of the eight
partitions, so two meets the target at the lower cost. At one the workload
moves 3.018 rows a cycle, short of the 3.2 given for that depth. With two
load beats the bench's run at seed 1 gave 3.403, 3.398 and 2.861 at depths
2, 3 and 1 (run bench 01).

The 3.4 target is judged on the mean of the workload's figure over seeds 1
to 30 (``make workload-seeds``, verification plan, section 4.6), since the
requirement asks the workload to sustain it, and the seed draws only the
load source's pauses, the store sink's readiness and the data. Seed 1 is
the run of the sign-off bench check.

7.1 Load skid
-------------

With input skids of two beats, as A0 was first frozen, the mean over seeds
1 to 30 was 3.388 rows a cycle, 0.012 short of the target. The lost cycles
of that design were counted by cause in every seed (verification plan,
section 4.7). LOAD and OPERAND each move 144 of the 544 rows of a block
column, and the load source pauses before about 6% of its beats, so LOAD
sets the length of the workload. LOAD lost 5.0% of the window's cycles to
its source and 5.2% in the design, 4.8% of them to a RESULT row that took
its bank. With every bank row granted at once the same program and sources
give 3.556. A LOAD row that loses its bank keeps its beat, and with two
beats in the skid the port then refuses the source's next beat, so each
lost grant costs a cycle at the port.

The load skid therefore holds three beats. A grant lost while the source
offers is made up in a later cycle in which the source pauses, and the
workload moves 3.439 rows a cycle over seeds 1 to 30 in A0 and in B0, with
29 seeds at 3.4 or more. Seeds 31 to 60, run once after the change was
chosen, give 3.436 in A0 and 3.437 in B0. The third entry is one 513-bit
register with its clock gate, the slot pointers count to three, and the
oldest beat passes a three-way select ahead of the write bus register. No
signal of the arbiter loop changes, since ``ld_beat_avail`` is still the
skid's occupancy, and ``ld_ready`` still comes from the occupancy register.
The result skid stays at two beats, because RESULT waits on the engine for
18% of the window and a third result beat gave no gain. Synthesis of the
changed top gives 42,949 cells, 15,052 of them registers, against 41,835
and 14,537 before, within sign-off's bar of 51,000 (1.5 times the 34,000
planned). The third entry's clock gate stands in 53 copies in the layout,
one beside each group of its registers (section 4).

Granting the write to LOAD before RESULT gave 3.516 rows a cycle, closer to
the bound, but it reverses the write order that the design review's case
R1 is built on, and the bench's case for R1 then no longer arises. Giving
the write to the stream that lost it in the previous cycle, or to LOAD when
its skid is full, left the mean at 3.386. The queue depth stays at two.

8 Revision B0
=============

Revision B0 adds the store priority of the interface definition, section
4.7, to A0's frozen RTL. The change is a patch to A0's sources
(``eco/b0/rtl.patch``), applied to a copy by ``make b0-sources``, and
built into A0's routed top by a scripted ECO. The structure follows the
design review, finding B1.

8.1 Microarchitecture
---------------------

``trf_arbiter`` gains one 3-bit count ``st_waits`` for the STORE
generator's current row. It needs no bank register, since the generator's
own ``bank_select`` names the row's bank, and at most one bank has a count
other than zero (interface definition, section 4.7). The count clears on
the STORE grant, adds one in a cycle in which the STORE row is requested
and not granted, and holds otherwise. It never exceeds 5, so bit 2 is the
priority and no compare is built.

With priority, an OPERAND row that shares the STORE row's bank loses its
grant, and the STORE row does not lose to it. A count of 4 or more comes
only with a STORE request, so the OPERAND grant takes no term from the
STORE request, its credit or its row order logic. Each read grant gains
one input. The full-bank rule, the write grants, the drain and the
occupancy shadow are those of A0. The pipeline of section 2.2 is
unchanged: the count is read and written in cycle 2 (g) with the grant.

``trf_regs`` reads ID as 0x54524602 in B0 (0x54524601 in A0). No port,
register field or partition changes.

8.2 Reset and scan
------------------

The count's three flops are cleared by ``rst_n`` in the clk domain's reset
tree, with the other arbiter registers, and ``aresetn`` leaves them
alone. They are full-scan flops like every other, clocked from the leaf
net that clocks the arbiter's registers in A0's layout, and stitched into
the top's scan chain 74, which then holds 934 flops, under the limit of
1,000 (run trf B0 04). No chain, scan port or clock gate is added.

8.3 Budgets
-----------

==============================  ======================  ======================  ======================
Item                            Budget                  B0, release 1.5         B0, release 1.4
==============================  ======================  ======================  ======================
logic change                    under 150 gates         arbiter alone 188 to    as release 1.5
                                                        204 cells (+13 gates,
                                                        +3 flops), synthesis
cells added by the ECO          150 at most             28 by sign-off's        31 by sign-off's
                                                        count, 25 of them the   count (run trf 28)
                                                        patch (run trf 29)
cells moved or resized          3% of A0's top (2,815)  0 moved, 2 resized      0 moved, 5 resized
                                                        (run trf 29)
arbiter loop slack at SS        room report on A0       room report not run;    room report not run
                                                        B1's spare paths keep
                                                        +123.1 ps (run trf 29)
partitions                      unchanged               A0's GDS, LEF and       as release 1.5
                                                        timing views
==============================  ======================  ======================  ======================

The ECO reports 66 patch cells, 2 inverters and 3 flops on release 1.2's
A0 (run trf B0 04), against sign-off's count of 70 added and 2 resized. On
release 1.1's A0 (run trf B0 03) it added 81 cells with a room of
+151.0 ps, and on release 1.0's (runs trf 19 and trf B0 01) 65 cells with
+170.1 ps.

8.4 Layout
----------

B0 is made on A0's final routed top, from release 1.3 on the A0 with
spares and revision ties: its netlist is synthesized with A0's script and
settings, the ID's bits 0 and 1 move to their other tie cells, nets are
matched by function against A0's database, and only the cones whose
functions changed are replaced and placed beside their loads. The ECO
uses no spare, so that every island is left for later revisions. Ports,
pins, pin order, outline and the partitions are kept, and the sign-off
configuration of B0 holds them as frozen against A0's final DEF. The flow
is described in the top-level flow document.

9 Spare cells and revision ties
===============================

Both levels keep spare cells in their base layers, so that a fix found
after the base masks are made needs new metal and via masks only. The ID
register's revision field is driven by tie cells that a change of metal
alone can reconnect. Revision B1 (section 10) uses both once.

9.1 Island mix
--------------

Spare cells stand in islands of one fixed mix, given in the following
table. Every cell is RVT. Every input is tied low by one of the island's
two tie cells, and every output is left open. The mix covers the kinds of
gate that B0's ECO added on release 1.2 (inverters, NAND2, NOR2, AND,
OR, AO and OA gates and scan flops, run trf B0 04), where the wider AND,
OR, AO and OA functions are built from two or three island gates. The kit
has no 2:1 mux cell, so an AO22 with an island inverter on the select
serves as one. The design's registers reset synchronously through an AND
in front of D, so the island's scan flop and its AND2 make a register with
reset.

=================  ====================  =====  ==============================
Kind               Cell                  Count  Use
=================  ====================  =====  ==============================
inverter           INVx1                 4      polarity, mux select
buffer             BUFx2                 2      repeater, hold or slew repair
NAND2, NOR2        NAND2x1, NOR2x1       2, 2   any two-input function
AND2, OR2          AND2x2, OR2x2         1, 1   reset gate, wider terms
AOI21, OAI21       AOI21x1, OAI21x1      1, 1   three-input terms
AO21, OA21         AO21x1, OA21x2        1, 1   three-input terms
2:1 mux            AO22x1                1      with an inverter
XOR2               XOR2x1                1      parity, compare, count
scan flop          SDFHx1                1      register, with the AND2
tie low            TIELOx1               2      input ties
=================  ====================  =====  ==============================

An island holds 21 cells of 2.03 um2, and leaks 31.6 nW at SS by the
Liberty's state-independent values.

9.2 Pitch
---------

A spare gate joined to a path at a Manhattan distance d from its island
adds its own delay into a load of about 0.173 fF per um of wire plus one
input pin, the extra wire load on the path's driver, and the wire's own
delay, all under sign-off's late derate of 1.05. At SS with a 20 ps input
slew, NAND2x1 and INVx1 add about 6.4 ps per fF of load above 16 ps, and
the flow's wire values are 32 ohm and 0.173 fF per um. The following
table gives the worst case, with an x1 driver on the path.

======  ============  =============  ==========  ===========  ============
Reach   Spare gate    Driver's load  Wire RC     Sum          With derate
======  ============  =============  ==========  ===========  ============
12 um   33 ps         13 ps          1 ps        47 ps        50 ps
20 um   42 ps         22 ps          2 ps        66 ps        70 ps
30 um   53 ps         33 ps          5 ps        92 ps        96 ps
40 um   64 ps         44 ps          9 ps        117 ps       123 ps
======  ============  =============  ==========  ===========  ============

The bank arbiter's one-cycle loop kept +120.6 ps at SS on release 1.2's
A0, and the change must leave +5 ps. With islands on a square grid of
pitch p, no point of the grid's cells lies further than p from an island,
so the pitch is 30 um. Its worst case of 96 ps leaves 20 ps of the room
for slower input slews and a second gate, where 40 um would overrun it.
The register block's read data registers keep +154.5 ps and take any
grid spare. Its worst path (``st_taken``, +58 ps) and the partition's
paths after the SRAMs (+62 ps at SS, design review, finding P8) take a
spare only within about 12 um, so a fix on them may need new base cells.

Two more islands stand among the registers of each of three units, one at
the centre of each half of the unit's registers: the bank arbiter and the
register block on ``clk``, and the AXI4-Lite slave on ``aclk``. A change
there then reaches a spare in about 10 um (about 40 ps). The grid covers
the core at 30 um. A grid point inside a macro is dropped, and a free
place of a row that lies further than 30 um from every island gets an
island of its own, so that channels and corners keep the same reach. The
places are tried on a 2 um lattice in the partition, since repair later
puts buffers where global placement left none. The top tries them at its
cells once the placement's repair has put its buffers on the port wires
and the cells are legalized, because lattice islands in its side margins
and channels displaced the port repeaters (run trf 26), and cost flat
timing its margin on ``tile_valid`` in a later build (run trf 27, trial
6). The reach on the final layouts is measured by ``make spare-reach``, since
repair and legalization move cells after the islands are placed: every
placed cell of the partition lies within 30.2 um of an island, and of the
top within 31.1 um (run trf 29). Each partition holds at least four
islands.

9.3 Placement, repair and fill
------------------------------

Islands are created in the placement stage, after global placement in
the partition and after the placement's repair in the top, and before the
scan chains are stitched. Each island is one run of cells
along the row at its place and is legalized by the detailed placer with
the rest. Gates and tie cells are dont_touch, so repair neither sizes,
buffers nor removes them, and the flow's removal of cells without a load
skips every dont_touch cell. The spare flops are not dont_touch, since the
tree builder stops on a dont_touch flop, and repair may size them like
other flops. Fill cells take only free sites, so they never cover a spare.
B0's ECO sweeps no dont_touch cell and uses no spare.

9.4 Clock and scan of spare flops
---------------------------------

Each spare flop is clocked as an ungated sink of the tree, from ``aclk``
in the AXI4-Lite slave's two islands and from ``clk`` elsewhere, and is
stitched into its clock's scan chains like every other flop, with D tied
low and SE on ``scan_en``. The clock tree is built with the spare flops in
it, so that a change of metal never has to touch the tree. Scan then
tests the spare flop's shift path and clock pin before it is used, and a
spare flop taken into use is in a chain already. Chains stay under 1,000
flops. The cost is the clock pin's switching on every edge.

A spare flop is taken into use by moving its D from the tie to the new
logic and adding loads to its QN, which keeps its scan input and output.
A register with reset takes the island's AND2 in front of D with
``rst_n``'s copy, and one with an enable takes the AO22 as a hold mux,
since the spare flops have no clock gate. Scan does not test the spare
gates, whose outputs are open, or the flop's D while it is tied, so a
spare taken into use is first tested by the new revision's patterns.

9.5 Cost
--------

The islands of each level follow its floorplan and placement, and the counts of both levels
from the built layouts are given in the integration notes. Spares and
revision ties are counted as classes of their own by ``make
cell-classes``, and the logic cell count of all levels leaves them out.

9.6 Revision ties
-----------------

``trf_regs`` reads ID as a constant device code in bits [31:8] and the
revision field in bits [7:0] from ``trf_revision``. That wrapper gives each
bit a TIEHIx1 and a TIELOx1 cell of its own
(``u_regs.u_revision.g_bit[i].u_high`` and ``u_low``) and drives the bit
from the one that the revision's value selects. The tie outputs are kept
wires, so synthesis keeps both cells and cannot fold the value into the
read logic. The floorplan stage sets the 16 cells dont_touch before the
tie repair, which would otherwise move their loads to new tie cells and
remove the unloaded half of each pair, and the placement stage puts the
unloaded tie of each bit beside its loaded partner, next to the read
logic. A change of metal and vias then moves a bit's loads from one tie to
the other. The ID register has no flop and no reset value, so the ties
set what every read returns, from reset on. A0 reads revision 0x01, B0
0x02 and B1 0x03.

10 Revision B1
==============

Revision B1 is B0 with store priority from a wait count of 3, where B0
needs 4 (interface definition, section 4.7), and reads ID as 0x54524603.
It follows the interface definition's revision B1, which cuts the STORE
stream's longest wait for a bank from five cycles to four. It is made by
changing metal and via layers alone on the routed top of B0, which is
itself made again by its ECO on release 1.3's A0, the first A0 with
spares and revision ties (section 8.4). Revision B1 is not the design
review's finding B1.

10.1 Change
-----------

The RTL change is one term in ``trf_arbiter``: the priority is
``st_waits[2] | (st_waits[1] & st_waits[0])`` in place of ``st_waits[2]``.
The count, its next state, the grants, the drain and the occupancy stay as
in B0, and the count never exceeds 4. The patches are ``eco/b1/*.patch``
on B0's sources. In the layout the new term is one OAI21 of the three
count flops' QN outputs, with bit 1 on A1, bit 0 on A2 and bit 2 on B, so
that it gives !((!w1 | !w0) & !w2), the priority. A load that reads the
priority inverted takes the OA21 of the same pins instead, so every load
sees one spare gate.

10.2 Metal-only ECO
-------------------

The ECO runs on B0's final routed top in these steps:

1. B1's RTL is synthesized with A0's script, as the equivalence reference.
2. The revision ties of bit 0 are swapped, as for B0 (section 9.6).
3. The spare OAI21 and OA21 are taken by name from the island nearest to
   the count's flops among those with both unused. The inputs of those
   used are cut from the island's tie net and joined to the count flops'
   QN nets.
4. Each load of the count's bit 2 (through its inverters and buffers, but
   not the scan chain) is tried on the new net of its polarity, and the
   smallest set of moves that gives every register that reads bit 2 the
   D function of B1's synthesis is kept and proved by the SAT solver. A
   register whose function still differs stops the ECO.
5. The wires of every net whose pins changed are removed and routed again
   by the global and detailed router. The router may move the wires of
   neighbouring nets to make room, so the wires of every net are compared
   with B0's, and a changed clock net stops the ECO.
6. The cells are compared with B0's before the layout is written. A cell
   added, removed, moved, resized or swapped, fill included, stops the
   ECO. No fill, antenna or tie repair runs.

Every metal and via layer may change, since the router may move the
wiring of neighbouring nets, so a metal-only revision takes a new set of
metal and via masks. No base layer changes. The sign-off configuration of
B1 holds ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` as frozen against B0's final layout, and
compares B1's final netlist with B1's synthesis. A hold miss through the
spares can be mended with spare buffers. A setup miss cannot, and would
need a nearer island or new base cells.

10.3 Budgets
------------

==============================  ======================  ======================
Item                            Budget                  B1, release 1.5
==============================  ======================  ======================
cells added, removed, moved     none                    none (run trf 29)
spare cells used                2, from one island      2, from island 138
setup at SS, hold at FF         +5 ps, +10 ps           +13.2 ps, +12.1 ps
workload, seeds 1 to 30         3.4 rows a cycle        3.438
==============================  ======================  ======================
