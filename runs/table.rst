.. ==========================================================================
.. table.rst            runs of the implementation flow
.. ==========================================================================

=========
Run table
=========

Each run that decided something has a record of its own in this folder.
Setup is at SS and hold at FF, with 5% OCV and the specification's
uncertainty. Placed and tree figures rest on estimated parasitics, final
ones on extraction. Overflow is that of global routing after its repair,
and DRC the detailed router's count. A dash marks a figure that the run
did not reach or did not record.

======================  =========  ========  ========  =========  ========  ===  ===========
Run                     Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
======================  =========  ========  ========  =========  ========  ===  ===========
bank 01 floorplan size  floorplan  --        --        --         --        --   11,600 core
bank 02 pin groups      pins       --        --        --         --        --   11,026 core
bank 03 placed          placed     +49.7     0         -10.2      --        --   2,661 cells
bank 04 SRAMs moved     cts        -0.4      --        -170.3     --        --   --
bank 04 SRAMs on tree   cts        +17.1     0         +10.2      --        --   --
bank 05 straps 2.7 um   final      +28.9     0         +10.0      --        0    --
bank 06 148.5 um core   final      +45.6     0         +8.3       --        0    2,948 cells
bank 06 153.36 um core  final      +53.3     0         +7.7       --        0    2,917 cells
bank 07 stock tree      final      +26.6     0         +9.4       --        0    2,643 cells
bank 07 60 ps aim       final      +4.6      0         +7.8       --        0    --
bank 08 149.58 um core  final      +37.6     0         +6.4       --        0    2,639 cells
bank 08 sign-off        final      +50.4     0         +6.8       --        0    2,598 cells
bank 09 hold 15 ps      final      +17.9     0         +10.3      --        0    2,690 cells
bank 09 sign-off        final      +31.8     0         +10.1      --        0    2,648 cells
bank 11 recovery        final      +46.2     0         +10.9      --        0    --
bank 11 recovery        sign-off   +62.0     0         +14.5      --        0    2,617 cells
trf 01 scan enable      placed     -331.3    -72,296   +6.6       --        --   --
trf 02 place repair     placed     +12.7     0         +6.8       --        --   --
trf 03 bank budgets     placed     -5.3      -6.1      +6.4       --        --   9,892 cells
trf 04 pin slices       placed     +11.5     0         +8.5       1,244     --   --
trf 05 repair flavours  placed     -29.5     -2,418    +8.5       1,776     --   10,043 cells
trf 06 bank views       placed     +32.9     0         +10.3      591       --   11,171 cells
trf 07 row order        placed     +27.9     0         +2.7       --        --   --
trf 08 tree             cts        -155.4    -7,635    +10.0      --        --   --
trf 08 useful skew      cts        -120.5    -2,318    +9.2       --        --   --
trf 09 clocks M4-M6     grt        -591.9    -440,251  -541.8     11,095    --   --
trf 09 clocks M4-M7     grt        -142.9    -1,981    +10.0      5,609     --   --
trf 10 gate enables     cts        +4.1      0         +10.0      --        --   --
trf 10 centred pins     grt        -427.3    --        -9.5       7,625     --   --
trf 10 keep-outs        grt        +22.0     0         +10.7      360       --   --
trf 10 tree on M4       grt        -25.8     --        +10.1      247       --   --
trf 10 density 0.45     grt        +16.3     0         +10.2      499       --   --
trf 10 M4-M7 at 0.10    grt        +24.4     0         +10.1      149       --   --
trf 10 M4-M7 at 0.10    sign-off   +24.1     0         -19.2      149       0    --
trf 10 exception, ECO   sign-off   +8.5      0         -3.2       386       0    13,576 cells
trf 11 30 ps kept       sign-off   +8.5      0         +27.4      386       0    14,364 cells
trf 12 clock trunk      final      +14.1     0         +27.5      275       0    --
trf 13 routed taps      final      +13.6     0         +27.5      333       0    --
trf 14 mean target      final      +2.1      0         +27.5      224       0    --
trf 14 mean target      sign-off   +3.8      0         +26.8      224       0    13,994 cells
trf 15 pin order        final      +23.8     0         +27.5      279       0    --
trf 16 channel spans    final      -7.2      -45.0     +27.0      216       0    --
trf 17 10 ps kept       final      +4.7      0         +13.9      216       0    --
trf 18 channel driver   final      +26.5     0         +13.6      192       0    --
trf 19 clean rebuild    sign-off   +16.4     0         +13.5      192       0    13,455 cells
trf B0 01 ECO           final      +19.4     --        +13.6      --        0    --
trf B0 02 sign-off      sign-off   +16.3     0         +13.5      --        0    13,459 cells
trf 20 release          sign-off   +16.4     0         +13.5      192       0    13,455 cells
bench 02 load skid      placed     +19.3     --        --         --        --   --
trf 21 load skid        grt        -32.5     -5,175    +10.6      287       --   --
trf 21 load skid        final      +12.9     --        +14.0      287       0    --
trf 21 load skid        sign-off   +6.3      0         +13.9      287       0    13,484 cells
trf B0 03 ECO           final      +12.9     --        +12.3      --        0    --
trf B0 03 sign-off      sign-off   +4.1      0         +12.4      --        0    13,489 cells
trf 22 release          sign-off   +6.3      0         +13.9      287       0    13,484 cells
trf 24 recovery         final      +10.2     --        +13.6      --        0    --
trf 24 recovery         sign-off   +14.6     0         +13.4      --        0    13,517 cells
trf B0 04 ECO           final      +10.3     --        +13.6      --        0    --
trf B0 04 sign-off      sign-off   +17.6     0         +13.4      --        0    13,521 cells
trf 25 release          sign-off   +14.6     0         +13.4      --        0    13,517 cells
bank 12 spares          sign-off   +67.9     0         +19.6      --        0    2,630 cells
trf 26 a placed-cell    sign-off   +14.7     0         +17.3      --        0    --
trf 26 b lattice        sign-off   -1.7      -5.2      +14.2      --        0    14,141 cells
trf 26 c head delays    sign-off   +2.8      0         +14.2      --        0    --
trf 26 d placed-cell    sign-off   +4.1      0         --         --        0    --
trf 26 e SLVT swap      sign-off   +2.2      0         +11.3      --        0    14,038 cells
trf B0 05 ECO           final      +9.4      --        +14.4      --        0    --
trf B1 01 metal ECO     final      +9.4      --        +14.4      --        0    --
trf B1 01 sign-off      sign-off   +3.5      0         +11.5      --        0    14,041 cells
bank 13 tree buffers    sign-off   +62.9     0         +17.8      --        0    2,634 cells
trf 27 6 lattice        sign-off   +16.9     0         +12.3      --        --   --
trf 27 release A0       sign-off   +14.3     0         +13.9      --        0    14,028 cells
trf 27 release B0       sign-off   +12.4     0         +13.2      --        0    14,031 cells
trf 27 release B1       sign-off   +12.4     0         +13.2      --        0    14,031 cells
trf 28 release A0       sign-off   +8.4      0         +14.3      --        0    14,000 cells
trf 28 release B0       sign-off   +8.2      0         +14.3      --        0    14,003 cells
trf 28 release B1       sign-off   +8.2      0         +14.3      --        0    14,003 cells
trf 29 a chain feet     grt        -72.9     -16,794   +10.0      364       --   --
trf 29 b channel taps   final      +9.8      --        +12.5      246       --   --
trf 29 b2 legalized     final      -3.3      --        +14.8      --        --   --
trf 29 c spine whole    sign-off   -13.7     -53.7     +14.0      --        --   --
trf 29 d st_ready       sign-off   +13.2     0         +12.1      210       --   --
trf 29 release A0       sign-off   +13.2     0         +12.1      210       0    13,902 cells
trf 29 release B0       sign-off   +13.2     0         +12.1      210       0    13,905 cells
trf 29 release B1       sign-off   +13.2     0         +12.1      210       0    13,905 cells
======================  =========  ========  ========  =========  ========  ===  ===========

Bank runs 01 to 06 are at WQ_DEPTH 3 and 07 to 09 at WQ_DEPTH 2. Top
runs 01 to 05 rest on a stand-in of the partition and are estimates, run
06 on the depth-three views and runs 07 to 09 on the depth-two views.
Top overflow up to run 06 comes from scratch global routes outside the
flow, and that of run 09 from the flow's own. The first trf 09 row is
without repair after the route. The workload's throughput runs are
recorded in bench_01_workload.rst. The sign-off rows are sign-off's own
timing of the layouts of runs 08 and 09, whose cell area leaves out
taps. Top run 10's rows are at global route unless marked, and its sign-
off rows and run 11 are sign-off's own timing of the final layouts, with
the overflow of their global route. The final rows of runs 12 to 18 are
the flow's own extraction of the final layout, and they are recorded
under run trf 12 and runs trf 13 to 18. Run 19 is the sign-off of run
18's layout, rebuilt by make signoff from a clean checkout. Run trf B0
01 is B0's ECO on run 18's layout, with the ECO's own extraction, and
run trf B0 02 its recorded sign-off. Run trf 20 is the release run,
which rebuilt every layout bit for bit from a clean checkout and signed
off all three levels (the row gives A0's top; B0's figures equal run trf
B0 02's). Run bench 02's row is the placed top with the load skid of
three beats, on placement estimates. Run trf 21 is A0's top rebuilt on
that RTL, with its global route, the flow's final extraction and its
recorded sign-off, and run trf B0 03 is B0's ECO on it and its recorded
sign-off. Run trf 22 is release 1.1's run, which rebuilt every layout
bit for bit from a clean checkout beside the locked limits (the row
gives A0's top; B0's figures equal run trf B0 03's). Run trf 23 traced
release 1.1's power, buffers and hold cells and has no row. Run bank 11
is the partition with its SRAMs' clock gated, its chains reordered by
leaf and the write request's new minimum, with the flow's final report
and its recorded sign-off. Run trf 24 is A0's top on it, with the routed
repair stage's extraction and its recorded sign-off, and run trf B0 04
is B0's ECO on run trf 24 and its recorded sign-off. Run trf 25 is
release 1.2's run, which rebuilt every layout bit for bit from a clean
checkout beside the locked limits (the row gives A0's top; B0's figures
equal run trf B0 04's). Run bank 12 is the partition with its spare
islands and the hold repair on its routed layout, with its recorded
sign-off. Run trf 26 is A0's top with spare islands and revision ties,
built five ways (a to e, see its record), each timed by sign-off; build
a stood on an earlier partition and its sign-off was stopped after
timing, as was build d's, and build e is the layout kept, with its
recorded sign-off. Run trf B0 05 is B0's ECO on build e, with the ECO's
own extraction, and run trf B1 01 is B1's metal-only ECO on it, with the
ECO's own extraction and B1's recorded sign-off. Run bank 13 is the
partition with its far-reaching tree buffers sized up in the routed
repair stage, signed off against run bank 12's record. Run trf 27 is
release 1.3's run, which built the partition, A0, B0 and B1 from a clean
checkout beside the locked limits and recorded all four sign-offs; its
trial 6 is a top with lattice reach islands, timed by sign-off's timing
group alone. Run trf 28 is release 1.4's run, which built the partition
(run bank 13's layout, bit for bit), A0 with the register block's
change, B0 and B1 from a clean checkout beside the locked limits and
recorded all four sign-offs. Run trf 29 is A0's top with taps by channel
on repeater chains and spare islands after the placement's repair, built
five ways (a to d, see its record; a stopped at global route, b and b2
at the flow's final report, c and d timed by sign-off's timing group
alone), and release 1.5's run, which built the partition (run bank 13's
layout, bit for bit), A0 as build d, B0 and B1 from a clean checkout
beside the locked limits and recorded all four sign-offs.
