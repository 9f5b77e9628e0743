.. ==========================================================================
.. trf_23_trace.rst        power, buffers and hold of release 1.1 by cause
.. ==========================================================================

==================================================================
Run trf 23: where release 1.1's power, buffers and hold cells go
==================================================================

Release 1.1 (run trf 22, commit 7d100d0) was traced on its own layouts and
sign-off results before anything was changed. ``make power-groups`` splits
sign-off's power by group, ``make buffer-trace`` walks every repair and
hold buffer to the nets it serves, ``make hold-trace`` times each hold
endpoint and the partitions' input pins at FF, and ``make port-trace``
compares port-input setup between the flow's final report and sign-off.
The scripts read the final DEFs, sign-off's parasitics and sign-off's
power table (``power/instances.tsv``), and their outputs are in
``build/trace``. Sign-off's own database could not be read by the layout
tool (an older schema), so its DEF was read with the kit's LEFs.

1 Power
=======

Power is sign-off's, at SS on the workload of 2,111.5 ns, with the
activity of its own simulation of the final netlist. A net's switching
power falls to the cell that drives it. The register clock pins were
split from the rest of each register's power in a timing-tool session
that repeats sign-off's power run (to within 0.7 nW an instance) and then
sets every register's other pins to no activity. The groups add up to
sign-off's ``power_mw`` with no difference on all three levels.

The partition's 20.60 mW are split as follows.

=================================  =======  =========  =========  ========
Group                              Cells    Dynamic    Leakage    Total
=================================  =======  =========  =========  ========
SRAMs, Liberty model               3        8.430      0.387      8.817
SRAMs, fixed power of the limits   --       --         --         8.600
clock leaf buffers and gates       174      0.271      0.001      0.272
register clock pins                --       0.427      0          0.427
registers, data side               3,274    0.478      0.013      0.491
combinational logic                8,267    0.917      0.030      0.947
repair buffers and logic           2,771    0.709      0.037      0.746
hold buffers                       2,418    0.299      0.004      0.303
all                                         11.533     0.472      20.605
=================================  =======  =========  =========  ========

Of each SRAM's 2.700 mW of Liberty internal power, 2.690 mW is its clock
pin, 1.345 pJ an edge on every edge whatever the enable. The SRAMs are
enabled in 42.8% of the workload's cycles. The 24 SRAM clock pins of the
eight partitions draw 64.6 mW of the top's 218.4 mW.

The top's 218.40 mW are split as follows.

=================================  =======  =========  =========  ========
Group                              Cells    Dynamic    Leakage    Total
=================================  =======  =========  =========  ========
partitions (8 x 20.605)            8        --         --         164.840
clock trunk, taps and delays       63       0.452      0.000      0.452
clock leaf buffers                 388      3.592      0.002      3.594
clock gates and copies             1,282    1.976      0.008      1.984
register clock pins                --       5.887      0          5.887
registers, data side               15,052   3.918      0.059      3.976
combinational logic                27,516   5.134      0.210      5.344
repair buffers and logic           34,217   31.740     0.386      32.126
hold buffers                       3,854    0.190      0.004      0.194
all                                         52.888     0.669      218.397
=================================  =======  =========  =========  ========

B0's groups differ by at most 0.02 mW. Leakage is 0.3% of the total at SS,
so a change of threshold voltage cannot move the figure. The SRAM clock
pins are the largest cause that a design change reaches, and the repair
buffers on the top's long nets the second (most of their 22.5 mW of
switching is the wire they drive).

2 Repair buffers
================

Every repair buffer was walked back to its root driver and forward to its
sinks. The top's buffers by net group and by the repair that placed them
are given below (rebuffer: setup repair, load_slew: slew, max_length:
wire length, input and output: port buffers).

========================  ========  =========  ==========  =====  ======
Net group                 rebuffer  load_slew  max_length  ports  total
========================  ========  =========  ==========  =====  ======
write select to pins      2,595     1,215      432         0      4,242
write bus, RESULT         3,334     76         42          0      3,452
write bus, LOAD           3,085     42         19          0      3,146
read buses 0 to 7         6,378     924        563         0      7,865
port nets, opnd and st    2,341     1,980      31          130    4,482
port nets, ld and res     861       1,641      61          785    3,348
scan                      1,411     357        57          60     1,885
control and enables       573       263        5           2      843
inside the return units   2,898     0          2           0      2,900
other                     1,388     55         46          147    1,636
all                       24,864    6,553      1,258       1,124  33,799
========================  ========  =========  ==========  =====  ======

All but 38 of them were in place after placement (33,761 at 3_place).
Timing-driven global placement kept 31,769 buffers of its own repair,
made at an overflow of 0.3 with the cells not yet spread. The repairs
after placement then removed 12,998 and added 13,647.

The repeater spacing that the wires call for was worked out per layer
from the platform's resistance and capacitance and the buffers' drive at
SS (``buffer_spacing.txt``). For the most used buffer (BUFx3, 1.89 kohm,
0.59 fF) the delay-optimal spacing is 133 um on M3, 173 um on M5 and
232 um on M7, and the slew limit of 320 ps allows 190 to 370 um. The
buses route about 30% on M6 and M7. Their buffers stand 60 to 65 um
apart.

=========================  ========  ======  =================  ==========
Top net group              Wire mm   Placed  Slew-limited need  Optimal
=========================  ========  ======  =================  ==========
write select to pins       257.0     4,242   0                  4
write buses                414.9     6,660   1,224              2,168
read buses 0, 3, 4, 7      420.4     5,733   360                1,460
port nets                  484.0     7,830   1,189              2,254
all                        2,237     33,799  3,253              6,841
=========================  ========  ======  =================  ==========

The wires need at most about 6,800 of the top's 33,799 repair buffers at
delay-optimal spacing, and about 3,300 for slew alone. The write select's
4,227 nets to the partition pins are 42 um long in the median and carry
one buffer each. The partition's wires need 180 to 320 of its 2,695, and
its 1,107 port buffers are required at every switching port.

3 Hold buffers
==============

Each hold endpoint was timed at FF on the final parasitics. Clock is the
late capture arrival with pessimism removal less the early launch arrival,
and need is what the margin of the flow (15 ps in the partition, 10 ps in
the top) asks beyond the path.

===========================  =======  ====  ======  ======  ====  ========
Endpoint group               Buffers  Ends  Clock   CRPR    Need  Need at 0
                                                                  margin
===========================  =======  ====  ======  ======  ====  ========
partition inputs (D)         1,078    535   13.2    0       26.8  464
partition scan inputs (SI)   1,018    949   17.7    -3.8    5.8   55
partition register D         307      331   21.9    -3.8    -3.9  0
top scan inputs (SI)         2,956    2,583 13.2    -28.9   -0.8  137
top port inputs (D)          392      302   38.0    0       -7.7  89
top register to register     470      214   33.9    0       -3.3  58
top from partitions          8        7     29.0    -21.8   -19.5 0
===========================  =======  ====  ======  ======  ====  ========

The partition's input minimum of 0 ps is applied at the reference
register's early arrival at FF (105.6 ps, 8.4 ps before the mean of
114.0 ps), while the input registers behind their clock gate capture late,
so 464 of 535 input endpoints need buffers even without a margin. The
scan inputs need them because the chains were stitched by place before the
tree: chain neighbours under the same clock gate carry no hold buffer on
either level (6,859 pairs in the top, 2,070 in the partition), while
2,283 of 4,979 pairs under different gates in the top and 900 of 1,123 in
the partition do. The arrival difference of such pairs is small (1.0 and
1.7 ps in the median). What they lack is the pessimism removal of a shared
branch.

At FF, the earliest request reaches a partition pin after that
partition's mean register arrival by the amounts below, with sign-off's
parasitics and early derate and without uncertainty or pessimism removal.

=============  =====  =======  ============  ======  ============================
Pin group      Pins   Minimum  1st per cent  Median  Earliest
=============  =====  =======  ============  ======  ============================
req_wr_data    4,096  29.3     42.8          106.6   u_bank_5, RESULT bus bit 423
other req_wr   296    41.3     45.0          111.7   u_bank_4, flip_b bit 5
req_rd_*       112    20.6     21.6          46.8    u_bank_1, from u_steer
rst_n          8      19.8     19.8          34.9    u_bank_4, from u_reset
scan_in        64     -10.4    -10.4         64.5    u_bank_3, from the scan port
=============  =====  =======  ============  ======  ============================

4 Port-input setup
==================

The 20 worst port-input setup paths of A0's top were timed four ways on
the layout of run trf 21: as the flow's final report loads it (both
corners in one session, the written SDC and the flow's extraction), the
same with the SDC read again on the final parasitics, with SS alone, and as
sign-off times it (SS alone, its own extraction and constraints). A
session of the last kind on release 1.0's layout, rebuilt from commit
b5845c3, gave run trf 19's recorded figures to 0.1 ps, and its extraction
equalled sign-off's apart from the date line.

================================  ==========================  ===================
View                              st_ready to head_word[498]  Release 1.0's worst
================================  ==========================  ===================
flow, as loaded                   +6.07 ps                    +35.93 ps
flow, SDC read again              +12.87 ps                   --
sign-off                          +6.34 ps                    +20.69 ps
================================  ==========================  ===================

The budget counts from the late arrival of one register picked near the
mean. The written final SDC is a copy of the global route stage's, so it
keeps the register picked on placement estimates, 7.1 ps early in release
1.0 and 6.8 ps late in release 1.1. The flow's extraction reads the long
port wires 6 to 14% lighter than sign-off's (about +6.6 ps of port and
wire and +1.8 ps of cells on these paths), partly made up by the tree's
insertion, which it reads 2.3 ps shorter. With the reference picked again
the flow reads 6.2 to 6.6 ps more setup than sign-off on every one of the
20 paths. On release 1.1 the two errors cancelled, and on release 1.0 they
added to 15.2 ps. A recovery must therefore keep about 7 ps more on port
inputs in the flow than sign-off is to read.

Between runs trf 19 and trf 21 the worst st_ready path lost 10.0 ps in
sign-off. The st_ready cone is unchanged in the RTL (the load skid touches
only ``u_ld_port``), but it was synthesized and placed again. The tree's
mean arrival fell 13.2 ps and the budget's start with it (+15.2 ps), while
the capture registers came 13.9 ps earlier (-13.9 ps), so the clock
accounts for about +1.3 ps. The data path lost about 11.8 ps: the 204 um
run from the pin to the spine now carries four BUFx12f at about 50 um
spacing against three before, ``u_ld_port`` grew from 1,747 to 2,293 cells
and fills the west side of the spine, and the store return's registers
moved about 5 um further east.

5 What was not done
===================

Part of the spacing counts rests on heuristics (the net groups follow
names and cones up to four levels back), and the floor count over each
tree ignores branching, so the needs above are lower bounds for trees
with fanout. The partition pin arrivals were timed with the layout tool on
sign-off's parasitics, not with sign-off's own engine, and the sign-off
view of the port paths was timed with the open timer on sign-off's DEF,
0.2 ps from sign-off's own figure. Why the tree's mean arrival fell
13.2 ps between the releases was not traced.
