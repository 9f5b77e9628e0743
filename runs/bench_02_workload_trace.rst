.. ==========================================================================
.. bench_02_workload_trace.rst  lost cycles of the workload, and the load skid
.. ==========================================================================

===========================================================
Run bench 02: lost cycles of the workload and the load skid
===========================================================

Release 1.0 (commit b5845c3) moved 3.388 rows a cycle in the mean over
seeds 1 to 30, against the 3.4 of the specification. This run counted
where every stream's window cycles went, bounded the workload with every
bank request granted at once, and tried changes of the design aimed at the
largest cause. The figures of sections 1 and 2 come from commit 476b7cd
(release 1.0's RTL), those of section 3 from the attempt patches on it.

1 Lost cycles by cause
======================

``make workload-trace`` runs the bench's workload at seeds 1 to 30 with a
second root beside the bench (``perf/trf_workload_trace.sv``). It reads
the design's generators, op queues, arbiter and write and read ports by
hierarchical names, and writes one line a cycle with the cause of each
stream's cycle. ``scripts/workload_trace.py`` counts the cycles of the
bench's own window. Every cycle of every stream falls under exactly one
cause, the first that holds in this order: issued, op starting in an idle
generator, op waiting on an earlier op, no op in the queue, no beat or
credit (with a second class where the row would also wait on another
stream), row waiting on another stream's row, bank full, bank given to the
other stream of its kind. The script refuses a run whose causes do not add
up to the window, whose port moves differ from the bench's count, or whose
issued rows differ from them by more than the skid and credit depths; it
was seen to refuse a trace with one line removed, one with an unknown
cause and one with a port move cleared.

The table gives the share of the window's cycles by cause, for the five
lowest seeds (9, 15, 3, 30, 19: 3.318 to 3.359), the five highest (26, 11,
25, 22, 24: 3.416 to 3.428) and all 30 (6,711, 6,548 and 39,674 window
cycles).

==============================  ===================  ===================  ===================  ===================
Cause                           LOAD                 STORE                OPERAND              RESULT
                                low / high / all     low / high / all     low / high / all     low / high / all
==============================  ===================  ===================  ===================  ===================
moved                           88.4 / 90.6 / 89.8   78.8 / 80.8 / 80.0   88.8 / 90.9 / 90.1   77.9 / 79.8 / 79.0
source or sink                  6.0 / 4.2 / 5.0      0.7 / 0.9 / 0.9      0 / 0 / 0            18.7 / 17.6 / 18.1
row waits, read after write     --                   --                   1.0 / 0.9 / 1.1      --
op start                        --                   3.1 / 2.7 / 2.8      2.1 / 2.0 / 2.0      0.3 / 0.3 / 0.3
no op in queue                  --                   11.8 / 9.6 / 10.4    7.8 / 5.9 / 6.6      2.6 / 1.7 / 2.1
bank full                       0.3 / 0.5 / 0.4      0.6 / 0.7 / 0.7      0.3 / 0.3 / 0.3      0.5 / 0.5 / 0.6
bank to the other stream        5.3 / 4.7 / 4.8      5.0 / 5.3 / 5.2      --                   --
==============================  ===================  ===================  ===================  ===================

A dash is a cause that never held. No row waited for a write after a read
or a write after a write, no op waited on an earlier op as a whole, and no
row lacked its beat or credit while also waiting on another stream. The
source or sink of LOAD is the load source's pauses, of STORE the store
sink's readiness, and of RESULT the engine, which had no result beat; the
operand sink never refused a row here.

Of the 24,265 lost stream cycles of all 30 seeds, 14,773 (60.9%) were on
the design's side (60.8% for the highest five, 61.5% for the lowest).
Most of them are not losses of the workload: STORE, RESULT and OPERAND have
run out of work while LOAD, which moves 144 of the 544 rows of a block
column, finishes its share. LOAD's own design-side loss, 5.2% of the
window (4.8% to RESULT rows that took its bank, 0.4% to full banks), is the
loss on the stream that sets the window. The seeds differ in the load
source's pauses: the lowest five lose 6.0% of LOAD's cycles to them, the
highest five 4.2%, while LOAD's design-side loss is 5.2 to 5.6% in every
group. A two-beat skid turns each grant lost while the source offers into
a lost cycle at the port.

1.1 Bound
---------

``make workload-bound`` runs the same bench with the reference model
behind the design's ports (``perf/trf_model_top.sv``) and the model's
``TRF_MODEL_FREE_BANKS`` mode, in which every bank row that is requested
is granted in that cycle and writes reach the array at the end of it. The
bench's sources, sinks and op program are unchanged and follow the model's
handshakes as they follow the design's. Without the define the model
behind the ports gives the design's figure on every one of the 30 seeds
(``make workload-model-same``), and with it that comparison fails.

=====  ======  ======  ===============  ===================  ===========
Seed   Figure  Bound   Design share of  LOAD's design-side   Three load
                       lost cycles      loss of the window   beats
=====  ======  ======  ===============  ===================  ===========
1      3.403   3.548   61.1%            5.8%                 3.430
2      3.394   3.535   61.0%            5.5%                 3.422
3      3.343   3.524   62.0%            5.6%                 3.457
4      3.409   3.587   60.7%            5.1%                 3.456
5      3.409   3.549   59.1%            4.9%                 3.430
6      3.409   3.579   59.4%            5.3%                 3.464
7      3.367   3.542   61.6%            5.2%                 3.428
8      3.398   3.560   60.9%            4.6%                 3.467
9      3.318   3.536   60.7%            5.7%                 3.434
10     3.386   3.593   60.6%            5.0%                 3.452
11     3.420   3.584   60.3%            4.9%                 3.445
12     3.395   3.563   61.2%            5.0%                 3.413
13     3.412   3.528   60.5%            5.4%                 3.430
14     3.389   3.578   61.1%            4.9%                 3.421
15     3.326   3.507   61.4%            5.6%                 3.381
16     3.390   3.562   62.6%            5.7%                 3.428
17     3.410   3.568   60.4%            5.6%                 3.451
18     3.387   3.578   60.7%            5.1%                 3.463
19     3.359   3.564   60.4%            5.0%                 3.415
20     3.387   3.540   62.1%            5.3%                 3.459
21     3.384   3.560   60.9%            5.4%                 3.424
22     3.422   3.593   61.7%            5.6%                 3.459
23     3.392   3.569   60.7%            4.8%                 3.420
24     3.428   3.533   59.9%            4.7%                 3.446
25     3.420   3.568   61.2%            5.3%                 3.464
26     3.416   3.558   60.8%            5.6%                 3.445
27     3.389   3.552   59.0%            4.5%                 3.445
28     3.367   3.531   60.0%            5.1%                 3.444
29     3.371   3.518   61.0%            5.4%                 3.458
30     3.348   3.575   62.8%            6.0%                 3.412
=====  ======  ======  ===============  ===================  ===========

The means are 3.388, 3.556, 60.9%, 5.2% and 3.439. The last column is the
figure of the design as released in 1.1 (section 2), on the same seed.

The bound's mean is 3.556 (lowest 3.507, highest 3.593), which confirms
the rough count of 544 / (144 x 1 / 0.94) = 3.55 from the load source's
pauses alone. The banks cost the workload 0.168 rows a cycle.

2 Attempts
==========

Each attempt is a patch to release 1.0's RTL and reference model in
``perf/NAME/``, and ``make workload-attempt ATTEMPT=NAME`` applies it to
copies of A0 and of B0 (B0's own patches on top, rebased where needed) and
runs the workload at seeds 1 to 30 and every run of each revision's bench.

==================  =========  =========  ===============  ==============================
Attempt             A0 mean    B0 mean    Seeds at 3.4     Bench
==================  =========  =========  ===============  ==============================
release 1.0         3.388      3.388      11 / 11          passes
ld_first            3.516      3.509      30 / 30          review fails (R1 same row)
ld_skid             3.439      3.439      29 / 29          passes, both revisions
==================  =========  =========  ===============  ==============================

``ld_first`` grants the write of a bank to LOAD before RESULT. The bench's
``test=review`` then fails in its case R1 on both revisions::

    BENCH FAIL R1 same row: RESULT, LOAD and STORE issued in cycles 1643,
    1642 and 1643

The case builds the design review's finding R1 on the old order, a RESULT
write that beats a LOAD write of one pool row, and with LOAD first that
situation no longer arises; the bench is locked, so the attempt was not
taken.

``ld_skid`` gives the LOAD input skid three beats (RESULT keeps two). A
grant that LOAD loses while its source offers is then made up in a later
cycle in which the source pauses. Every run of both benches passes. It was
taken into A0 as commit 8d61217, so its patch is not kept in ``perf/``;
``ld_first`` still applies on top of it. Its
trace (``make workload-trace`` on the changed design) shows LOAD's cycles
without a beat falling from 5.0% to 2.8% of the window, while its bank
losses (5.4% to the other stream, 0.7% to full banks) now overlap the
source's pauses. Seeds 31 to 60, run once after it was chosen and not used
to choose it, give 3.436 in A0 (lowest 3.407) and 3.437 in B0 (lowest
3.402), every seed at 3.4 or more.

With three load beats the mean over seeds 1 to 30 is 3.018 at a queue
depth of one (seed 1: 3.013, against the 3.2 given for that depth) and
3.466 at three (seed 1: 3.444), from builds with ``+define+TRF_WQ_DEPTH``.

Model runs of ``perf/trf_model_top.sv`` with a scratch copy of the model,
not kept, gave the following before the attempts were written. Giving the
write to LOAD when it lost the previous cycle, or when its skid was full
and RESULT's was not, left the mean at 3.386. A result skid of three beats
left it at 3.388. A load skid of four beats gave 3.457.

2.1 Timing at placement
-----------------------

``make b0-room TRF_B0_STAGE=3_place TRF_B0_SPEF=placement`` times the
arbiter loop at SS on the placed top, with scan flops, clock gates, 5% OCV
and the specification's uncertainty, on placement estimates and ideal
clocks.

=============================  ============  ==============
Item                           release 1.0   ld_skid
=============================  ============  ==============
design setup WNS at placement  +23.9 ps      +19.3 ps
arbiter loop through grant     +146.3 ps     +120.3 ps
any path between loop regs.    +136.0 ps     +120.3 ps
=============================  ============  ==============

The paths that the change touches were timed on the same placements, with
a scratch script in the flow's settings (worst setup slack at SS).

=============================  ============  ==============
Endpoints in the load port     release 1.0   ld_skid
=============================  ============  ==============
skid entries                   +111.2 ps     +156.3 ps
write bus register             +109.6 ps     +122.7 ps
slot pointers and occupancy    +58.4 ps      +62.1 ps
skid clock gate enables        +597.9 ps     +624.1 ps
``ld_ready`` output            +51.3 ps      +35.0 ps
=============================  ============  ==============

``ld_ready`` now decodes an occupancy of three rather than taking one bit
of it, and keeps 35.0 ps of its budget at placement.

No logic of the loop changed. The worst loop path of ``ld_skid`` runs from
RESULT's chase flag through LOAD's write grant into LOAD's pool row, the
write side of the arbiter that B0 leaves alone, and it keeps the 120 ps
that B0 needs with 0.3 ps to spare. The placement differs from release
1.0's because the netlist changed around the write port.

3 Not run
=========

``ld_first`` was not timed or laid out, since its bench failure ruled it
out. The Murphi models were rerun for ``ld_skid`` only, with the load skid
of three beats in the tile model (verification plan, section 4.7).
