.. ==========================================================================
.. verification.rst     testbench, test plan and workload of trf
.. ==========================================================================

=============================
Majorca-TRF verification
=============================

1 Testbench
===========

The top-level testbench ``trf_tb`` places the design as ``dut`` and the
cycle-exact reference model ``trf_model`` as ``model``, and drives both with
the same stimulus. Every clk-domain output of the design is compared with
the model in every cycle from the first edge that samples ``rst_n`` low.
Data and poison are compared only while their valid is high. The AXI4-Lite
port is checked at transaction level, and the bench keeps its own
scoreboard of ops, rows and pool contents that does not rely on the model.
The bench reaches no signal inside the design, overrides no parameter,
uses no DPI and writes no file.

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). Each run
ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the
cycle, port and both values of the first difference. ``+trace_from=C`` and
``+trace_to=C`` print the handshake signals of the design and the model
for each cycle in that range.

1.1 Clocks and timing of the stimulus
-------------------------------------

``clk`` has the period given by ``+period_ns`` (default 1.0 ns). ``aclk``
toggles on every rising edge of ``clk``, so its rising edges line up with
every second rising edge of ``clk``. Inputs change at the falling edge of
``clk`` and are sampled by the design and the model at the next rising
edge. Outputs are read at the falling edge, and the handshakes of a cycle
are counted a quarter period later. Both resets are applied from time 0
at their minimum length, so every run starts from whatever state the
simulator gives and judges nothing before that reset.

Random stimulus comes from the bench's own xorshift generators, seeded
from ``+seed``, and each draw is a statement of its own. A run therefore
repeats exactly, and Verilator and the event-driven simulator of
``tools/README.rst`` give the same cycle for every event.

1.2 Files
---------

The bench is one module whose tasks are static methods of one class, so
that each task is compiled once. The files are listed below.

============================  ==============================================
File                          Content
============================  ==============================================
tb/trf_tb.sv                  top, clocks, design and model, port update
tb/trf_tb_state.svh           constants, records and shared state
tb/trf_tb_util.svh            failure, random numbers, SEC-DED positions
tb/trf_tb_score.svh           own scoreboard of ops, rows and pool
tb/trf_tb_drive.svh           tile-op driver, row sources, sinks, engine
tb/trf_tb_axi.svh             AXI4-Lite master and register checks
tb/trf_tb_cycle.svh           per-cycle loop and model comparison
tb/trf_tb_steps.svh           steps shared by the runs
tb/trf_tb_tests.svh           directed and random runs
tb/trf_tb_reset_tests.svh     reset runs and register transfer sweep
tb/trf_tb_workload.svh        dot-product workload and its figure
tb/pending                    runs that fail, with their cause
============================  ==============================================

The design's file list is ``rtl/*.v`` with include directory ``rtl/``, the
SRAM models in ``sim/`` and a model of the kit's clock gate cell. The bench
adds ``model/trf_model.sv`` and ``tb/trf_tb.sv`` with include directory
``tb/``.

2 Checks
========

Each check below fails the run at its first miss. The checks of the
bench's own scoreboard do not use the model.

=======================  ===================================================
Check                    Rule
=======================  ===================================================
model comparison         every clk-domain output equals the model's in
                         every cycle after the first reset
read rows                zero rows and bytes at or past the op's copied
                         bytes are zero, and a bank row equals one of the
                         writes that the order rules allow (section 2.1)
completions              done pulses come per stream in acceptance order
                         with the op's tag, one cycle after the last row
                         of a STORE or OPERAND op, and tags are zero
                         without a pulse
busy                     ``sts_busy`` follows the bench's own count of
                         accepted and completed ops
op input                 ``tile_ready`` is low in the cycle after an op
                         handshake
operand latency          an OPERAND op accepted with no OPERAND op and no
                         writing op on its tile outstanding offers its
                         first row within nine cycles of its handshake
rst_n                    ready, valid and status outputs are low in every
                         cycle after an edge that samples ``rst_n`` low,
                         and the readies stay low until cycle R+72 of
                         the interface definition, section 6.1
aresetn                  AWREADY, WREADY, ARREADY, BVALID and RVALID are
                         low while ``aresetn`` is sampled low and for one
                         aclk cycle after
register access          each access is answered once, after all its
                         handshakes, within 12 aclk cycles outside
                         resets, OKAY or SLVERR as the map says, with
                         zero data on SLVERR and a response held until
                         it is taken
clk reset at the slave   AWREADY, WREADY and ARREADY are low from the
                         first aclk edge that samples ``rst_n`` low, and
                         an access accepted and unanswered at that edge
                         is answered SLVERR
register values          each answered access is applied to the model's
                         register port and its response compared, see
                         section 2.2
watchdog                 no op, beat, row or completion for 3000 cycles
                         while an op is outstanding, or a run past
                         400,000 cycles, fails
=======================  ===================================================

2.1 Rows whose order is free
----------------------------

The bench records every write of a pool row as a version, with the op that
wrote it. A row read for op R may return a version W unless W's op was
accepted after R on R's tile, or another version of that pool row is known
to be issued after W and before R. A version is known to be issued before
R when its op completed before R was accepted, or when its op is on R's
tile and was accepted before R. A version is known to follow W when it
comes from a later row of the same op, from a later op on the same tile,
or from an op accepted after W's op completed. Where the rules leave one
version the check is exact, and where ops on different tiles overlap in
time the row must match one of the versions left.

A version written with injected flips is accepted as written while it may
still be queued. Once the streams have been idle long enough for every
queue to drain, it must read as corrected data, or with poison set when a
half holds two flips.

2.2 Register values
-------------------

The design performs an access when its handshakes are done, and the bench
applies it to the model's register port in the clk cycle after the
response first appears. The two therefore see a dynamic register at
different cycles. The read data is compared exactly when no op, beat, row
or completion occurred from the access's first handshake to its
application, and always for ID, CONFIG, PERF_CLEAR, unmapped addresses
and a TILE entry that no CONFIG changed meanwhile. CYCLES is checked by
range. LD_ROWS to RES_ROWS are checked by range against the rows that
moved meanwhile, with a margin of the two beats of a skid, because a load
beat can be counted at the port or when its row takes it. The comparison
of ``sts_error`` is held off while a write to ERR_STATUS is between its
first handshake and its application to the model. Tests write INJECT,
ERR_STATUS and the counters only while the streams are idle.

An access cut by ``aresetn`` is not answered and may or may not have been
performed. The register transfer sweep reads the register back and applies
the write to the model only where the design performed it.

3 Test plan
===========

The bench has eleven runs, listed below with what each covers and the
section of the interface definition or the finding of the design review
that asks for it.

======================  ============================================  ==================
Run                     Covers                                        Reference
======================  ============================================  ==================
test=workload           dot-product workload of section 4, the        3.3, 4
                        throughput figure and the activity for power
test=streams            each stream alone with random valid and       2.2, 4.3 to 4.5,
                        ready, then all four together with random     7.2
                        backpressure and register reads, row
                        counters
test=tiles              rows never written read zero without error,   3.1, 3.2, 5.1,
                        tiles of 0 and 16 rows and 0 to 64 bytes,     6.1
                        clamped entries, strides 0, 1, 8, 256 and
                        511, pool wrap, op row counts against tile
                        rows, dropped ops and OP_ERROR, overlapping
                        tiles ordered and unordered
test=order              row by row order of a read after a write and  3.2, 3.3, 4,
                        a write after a read, whole-op order on a     finding R8
                        tile whose rows repeat, unordered readers,
                        RESULT behind OPERAND with another copy of
                        the entry, LOAD behind a stalled STORE on a
                        reconfigured tile, CONFIG behind a queued
                        op, pool rows handed to another tile after
                        the completions, an uncompleted op on its
                        old copy, the cases of section 3.1 on order,
                        overlapping tiles at random
test=ecc                single and double flips in data, Hamming,     5.2 to 5.4, 7.3,
                        parity and poison bits, indices past the      finding R4
                        word, disarm, poison in on load and result,
                        poison out on store and operand, poison
                        through operand, result and store, the
                        result row taking the flips in a shared
                        cycle, a queued row read unflipped, a stale
                        word behind a forwarded row, error log,
                        lowest bank and OVERFLOW
test=resets             each reset alone in traffic, an op, a beat    6.1 to 6.3,
                        and a register access in the first cycle      finding R2
                        after each reset, both resets at minimum
                        length alone, together and one aclk cycle
                        apart
test=registers          every word address, aliases of address bits   7.1, 7.2
                        1:0, writes to read-only and unmapped
                        addresses, INJECT fields, address and data
                        skew, a write and a read held together, slow
                        response takers, counters, PERF_CLEAR,
                        BANK_WAITS, STREAM_STATE with a stalled sink
test=review             findings R1, R3 and R7, in-place accumulate   3.3, 4.6, 5.1,
                        through an engine holding two rows, on a      findings R1, R3,
                        tile shorter than the op, no exception on a   R7
                        tile whose rows repeat, and the cases of
                        section 3.1 on R1 and R3
test=handshake          each reset alone in each of 32 clk cycles of  6.3, finding R2
                        a write of INJECT and a read of ID, with an
                        odd and an even number of accesses before
test=random +seed=1     random ops on all tiles with random entries,  3, 4, 5
                        invalid ops, poisoned beats, backpressure
                        and register reads
test=random +seed=7     the same with another seed                    3, 4, 5
======================  ============================================  ==================

Each finding of the design review is covered as its cover line asks,
where the bench can cover it. The mapping is given below.

=======  =================================================================
Finding  Cover in the bench
=======  =================================================================
R1       test=review reads rows 3, 11 and 19 of bank 3 at twelve offsets
         against a stride-8 load of the same rows, so that reads meet
         drains and refills of the queue, and checks each row against its
         versions and the model. Two cases of section 3.1 then place the
         failing cycles exactly.
R2       test=handshake and test=resets, with the check that INJECT is
         never armed without a write and that no access is invented,
         repeated or lost
R3       test=review runs an OPERAND tile and back-to-back RESULT tiles,
         all of stride 8 in bank 3, and asserts that operand rows come at
         most two cycles apart and the first within nine cycles. The full
         bank case of section 3.1 bounds the wait of a STORE.
R4       test=ecc flips the poison bit alone and with a data bit, and
         carries a poisoned row through operand, result and store
R5, R6   layout items, covered by the runs recorded in runs/
R7       test=review drives the failing traffic (store losing bank 3 to
         operand reads with a queue-full cycle inside the run) and
         compares with the model of this revision, in which the store
         keeps losing. The B0 runs of section 7 check the priority rule
         of revision B0.
R8       test=order queues STORE ops behind a stalled sink, sends a CONFIG
         of their tile, and checks that the queued ops read the old rows
R9, R10  layout items, covered by the runs recorded in runs/
=======  =================================================================

3.1 Cases at exact issue cycles
-------------------------------

Some faults of forwarding and row order show only when rows of different
ops issue in particular cycles. The bench places such rows as follows. A
write row issues in the cycle after its beat handshake, so the beat of
each one-row write op is offered in a chosen cycle. A read op is placed
behind a one-row gate write on its own tile, with a CONFIG between the two
that changes the tile's base. The read then starts only once the gate has
completed, and issues two cycles after the gate's row.

Issue cycles are measured at the ports. A one-row write op issued its row
in the cycle before its done pulse, and a read row that finds its port
empty and its sink ready is taken six cycles after it issued. Each case
checks these cycles, so a change of timing that moves a case away from its
target fails the run.

The cases are listed below. The first three are in test=review and the
rest in test=order. Every case is also compared with the model in every
cycle, and the last column gives the check that the bench makes on its own.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Case
     - Stimulus
     - Own check
   * - R1, one pool row
     - A RESULT (tile 9) writes pool row 45 in cycle c while a LOAD
       (tile 11) of row 45 loses to it. In c+1 that LOAD issues together
       with a STORE (tile 10) of row 45. This is the same-row form of the
       design review, finding R1.
     - The STORE row equals the RESULT row. The LOAD and STORE issue in
       one cycle, after the RESULT.
   * - R1, refill
     - In bank 3, RESULT ops on tiles 9, 11 and 12 write rows 3, 11 and
       19. Row 3 is written in c, read by a STORE (tile 10) together with
       the write of row 11 in c+1, drained from the full queue in c+2, and
       row 19 takes the freed entry in c+3.
     - The STORE row equals the row 3 written in c. At WQ_DEPTH 2 the
       four issue cycles are as given.
   * - R3, full bank
     - RESULT (tile 9) writes pool row 27 in c. An OPERAND (tile 13) of
       row 27 and a RESULT (tile 11) of it fill the queue in c+1. A LOAD
       (tile 14) and a STORE (tile 10) of row 27 are requested in c+2,
       when the bank grants nothing.
     - At WQ_DEPTH 2 or more the STORE row reaches its port by seven
       cycles after its request, so it was granted in the request cycle
       or the next. The OPERAND returns the first RESULT row and the
       STORE the second. At WQ_DEPTH 2 the queue fills in c+1.
   * - Read and write in one cycle
     - An OPERAND (tile 13) and a LOAD (tile 14) of pool row 333 issue in
       one cycle.
     - The OPERAND returns the row stored before. Both issue in one
       cycle.
   * - In-place, three rows
     - OPERAND then RESULT of three rows on tile 14, the result beats made
       from operand rows already taken. The engine holds one row with a
       latency of one cycle, then three rows with a latency of four.
     - Both ops complete within 64 cycles of the RESULT handshake.
   * - Chase, held
     - OPERAND then RESULT of one row on tile 13 (pool row 340). Eight
       zero rows of an OPERAND on tile 12 take every operand credit while
       the sink is stalled for 24 cycles, and the RESULT beat waits in its
       skid.
     - The RESULT row issues at least two cycles after the first operand
       take, because the first credit is free one cycle after that take.
       The OPERAND returns the row stored before.
   * - Chase, queued
     - OPERAND, OPERAND, RESULT of one row on tile 13, held in the same
       way, so that the second OPERAND stays queued.
     - The RESULT row issues at least three cycles after the first
       operand take. Both OPERANDs return the row stored before.
   * - STORE after LOAD
     - 16 rows on tile 14 (pool rows 288 to 303) with a load source that
       offers a beat in 25% of cycles.
     - Every STORE row equals the loaded row, and the first is taken
       before the LOAD completes.
   * - LOAD after STORE
     - The same tile with a store sink that is ready in 20% of cycles.
     - Every STORE row equals the row stored before the LOAD, and the
       LOAD completes before the STORE.

4 Dot-product workload
======================

4.1 Kernel
----------

The workload is a weight-stationary blocked product Y = X W in each of the
two threads. The matrix engine holds one 16 x 16 weight block W, loaded
through the operand stream, and turns every operand row of an X block into
one result row of the matching Y block. X blocks are loaded from memory,
streamed through the engine, and the finished Y blocks are stored, so the
four streams run together on both threads. Each thread runs 48 steps in
six block columns of eight steps, and the weight block changes with each
block column.

4.2 Tiles and placement
-----------------------

Every tile has 16 rows of 64 bytes. Thread 0 places its tiles one after
another with stride 1, and thread 1 interleaves its double buffers with
stride 4, so both threads share all eight banks. The tile numbers are
``{thread, index}``.

=====  ======  =========================  =========================
Index  Tile    Thread 0 base, stride      Thread 1 base, stride
=====  ======  =========================  =========================
0      X0      0, 1                       256, 4
1      X1      16, 1                      257, 4
2      Y0      32, 1                      258, 4
3      Y1      48, 1                      259, 4
4      W0      64, 1                      320, 4
5      W1      80, 1                      321, 4
=====  ======  =========================  =========================

4.3 Op program
--------------

Every stream op moves 16 rows. The twelve CONFIG ops come first, then
LOAD W0 and LOAD X0 of each thread. Step s of a thread, with c = s mod 2,
n = 1 - c and w = (s / 8) mod 2, then sends the ops below in this order.

1. OPERAND W\ :sub:`w` into the engine, when s mod 8 is 0.
2. LOAD W\ :sub:`1-w`, the next block column's weights, when s mod 8 is 4
   and a next block column exists.
3. LOAD X\ :sub:`n`, the next input block, unless s is the last step.
4. OPERAND X\ :sub:`c`, whose rows feed the engine.
5. RESULT Y\ :sub:`c`, whose beats come from the engine.
6. STORE Y\ :sub:`n`, the previous step's output, unless s is 0.

Step s of thread 0 is followed by step s of thread 1. A final STORE of
each thread writes out its last Y block. The tag of an op of step s is
(2s + thread) mod 16. The program moves 6,528 rows, 3,264 for each thread.

4.4 Sources and sinks
---------------------

The tile-op source offers its next op in every cycle. The load source
offers the next beat of its queue, but before each new beat it waits one
cycle with a probability of 1/16, drawn from the run's seed. The store
sink is ready in each cycle with a probability of 15/16. The engine takes
an operand row while it holds fewer than eight rows, turns row r into a
result row (each 32-bit word plus 0x01010101, poison kept) and offers it on
the result stream four cycles after the operand row was taken, in order.
Weight rows are taken without a result. Beat data is random, and inputs
hold their values while not valid, so the run gives the activity of a
real kernel for power.

4.5 Window and figure
---------------------

The first 1,024 and the last 1,024 row moves are warm-up and drain. The
window opens in the cycle in which the 1,024th row move is counted and
closes in the cycle in which the 5,504th is counted. A row move is a
handshake on any of the four stream ports. The figure is the number of
row moves in the window divided by the cycles of the window, printed as
``FIGURE row_moves_per_cycle X.XXX``. The run also prints the window as
``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` for the power
analysis, and the rows of each stream in the window.

The requirement is 3.4 row moves per cycle at WQ_DEPTH 2 and 3.2 at
WQ_DEPTH 1. A build of the same bench with ``+define+TRF_WQ_DEPTH=1``
prints the figure at depth 1. It is run outside the sign-off bench.

4.6 Seeds
---------

The seed draws the load source's pauses, the store sink's readiness and the
beat data, and leaves the op program alone. ``make workload-seeds`` runs
the workload at seeds 1 to 30 on the RTL of A0 and of B0, each against its
own model, in the event-driven simulator, and judges the mean figure
against 3.4 (design plan, section 7). Every run passed its bench. Seed 1 is
the sign-off bench's run. The load skid of three beats was chosen on seeds
1 to 30 (section 4.7), and seeds 31 to 60 were run once afterwards, with
``WORKLOAD_FIRST=31 WORKLOAD_SEEDS=60``.

===================  ========  ======  =======  =====  ====================
Design               Seeds     Lowest  Highest  Mean   Seeds at 3.4 or more
===================  ========  ======  =======  =====  ====================
A0, two load beats   1 to 30   3.318   3.428    3.388  11 of 30
A0                   1 to 30   3.381   3.467    3.439  29 of 30
B0                   1 to 30   3.381   3.472    3.439  29 of 30
A0                   31 to 60  3.407   3.466    3.436  30 of 30
B0                   31 to 60  3.402   3.466    3.437  30 of 30
===================  ========  ======  =======  =====  ====================

The first row is the design as first frozen, with skids of two beats. The
check was seen to pass at a target of 3.3 and to stop with "cannot run"
when the simulator gave no figure.

4.7 Lost cycles and bound
-------------------------

``make workload-trace`` runs the workload at seeds 1 to 30 with a second
root beside the bench, ``perf/trf_workload_trace.sv``, which reads the
design's generators, op queues, arbiter and ports by hierarchical names and
writes the cause of each stream's cycle. ``scripts/workload_trace.py``
counts the cycles of the bench's window by cause, the first that holds of:
issued, op starting in an idle generator, op waiting on an earlier op, no
op in the queue, no beat or credit, row waiting on another stream's row,
bank full, bank given to the other stream of its kind. It refuses a run
whose causes do not add up to the window or whose moves differ from the
bench's count, and was seen to refuse each of three damaged traces.

The table gives LOAD's share of the window by cause, for the five lowest
and five highest seeds and all 30, on the design with two load beats and
on the released one with three (run bench 02 gives every stream).

======================  ==================  ==================
LOAD                    Two beats           Three beats
                        low / high / all    all
======================  ==================  ==================
moved                   88.4 / 90.6 / 89.8  91.2
no beat (source pause)  6.0 / 4.2 / 5.0     2.8
bank to RESULT          5.3 / 4.7 / 4.8     5.4
bank full               0.3 / 0.5 / 0.4     0.7
======================  ==================  ==================

LOAD and OPERAND move 144 of the 544 rows of a block column, and LOAD
sets the window's length. The other streams' idle cycles (STORE without an
op in 10.4% of the window, RESULT without an engine result in 18.1%) come
from their smaller share of the rows. Of all lost stream cycles, 60.9% are
on the design's side, but only LOAD's 5.2% lies on the stream that sets
the figure. The seeds differ in the load source's pauses, not in the
design's losses.

``make workload-bound`` runs the bench with the reference model behind the
design's ports (``perf/trf_model_top.sv``) in its ``TRF_MODEL_FREE_BANKS``
mode, which grants every requested bank row in that cycle. The bench's
sources, sinks and op program follow its handshakes as they follow the
design's. The bound's mean is 3.556 over seeds 1 to 30 (3.507 to 3.593),
0.168 above the design with two load beats. Without the define the model
behind the ports gives the design's figure on all 30 seeds (``make
workload-model-same``), and with it that comparison fails.

Each attempt on the figure is a patch in ``perf/`` that ``make
workload-attempt ATTEMPT=NAME`` applies to copies of A0 and B0 and measures
with every run of each bench. ``ld_first``, the write granted to LOAD
before RESULT, gave 3.516 and 3.509, and failed the bench's review case R1,
which is built on RESULT winning the write. ``ld_skid``, three load beats,
gave 3.439 on both with every bench run passing, and was taken into A0
(design plan, section 7.1).

5 Results
=========

The runs below were made by the bench check of the sign-off command, in
Verilator, with the RTL and the model in the checkout at WQ_DEPTH 2 and
the design's file list of section 1.2. The sign-off bench check of the bank
partition, which runs the same bench through the top level, also passed.
Every run passed, and each took under 0.5 s.

==================  ======================================================
Run                 Result
==================  ======================================================
test=workload       pass, 2,111 cycles
test=streams        pass, 5,223 cycles
test=tiles          pass, 2,835 cycles
test=order          pass, 3,040 cycles
test=ecc            pass, 45,797 cycles
test=resets         pass, 9,325 cycles
test=registers      pass, 12,089 cycles
test=review         pass, 1,805 cycles
test=handshake      pass, 27,533 cycles
test=random seed 1  pass, 4,935 cycles
test=random seed 7  pass, 5,033 cycles
==================  ======================================================

The event-driven simulator of ``tools/README.rst`` ran every run of the
bench on A0 and on B0 with three load beats (``make workload-attempt``,
run bench 02), and all passed. Its issue cycles for the cases of section
3.1 were not compared with the lines below for this revision.

The cases of section 3.1 met their target cycles. The lines below are
printed by test=review and test=order.

::

   review R1 same row: gate 1650, RESULT 1651, LOAD 1652, STORE 1652
   review R1 refill: gate 1707, rows 3, 11 and 19 1708 1709 1711, read 1709
   review R3 full bank: RESULT 1773 1774, OPERAND 1774, STORE requested 1775 issued 1776, LOAD 1776
   order LOAD behind reconfigured STORE: STORE done 989, LOAD done 1006
   order same cycle: OPERAND 1354, LOAD 1354
   order held chase: first take 1524, RESULT 1526
   order queued chase: first take 1597, RESULT 1600

The workload figure at WQ_DEPTH 2 is given below. With three load beats,
builds with ``-DTRF_WQ_DEPTH=1`` and ``3`` gave 3.013 and 3.444 at this
seed, and 3.018 and 3.466 in the mean over seeds 1 to 30 (run bench 02),
so depth one misses its 3.2.

=========  ======  ===========  ================================
WQ_DEPTH   Figure  Requirement  Rows in window (ld, st, opnd, res)
=========  ======  ===========  ================================
2          3.430   3.4          1187, 1057, 1190, 1046
=========  ======  ===========  ================================

Each check of section 2 was seen to fail once on a bad input. A scratch
stand-in design, the model behind a small AXI4-Lite slave, was given
planted faults (a flipped store and operand data bit, a lost and a wrong
done tag, ``tile_ready`` high after a handshake, a wrong ``sts_busy``,
``ld_ready`` high in reset, AWREADY high in the aclk cycle after
``aresetn``, SLVERR with data and a repeated write response). The bench's
own checks caught each of them with the model comparison off, and the
model comparison caught each fault at a clk-domain port with it on. The
latency, response-time and row-gap checks failed when their limits were
cut to 7, 2 and 1 cycles, and the watchdog failed on a stand-in whose
readies stayed low. The comparison of register values failed on counter
reads while the bench was brought up.

Each own check of section 3.1 was seen to fail once. A scratch copy of the
bench, not part of the project, gave each check a wrong expectation in
turn. These were the LOAD row and the RESULT's issue cycle for the R1
same-row read, the refilled row 19 for the R1 refill read, the other
RESULT row for each R3 read, a grant in the request cycle for the R3
bound, the new row for the same-cycle read and for the chased OPERANDs,
one cycle more for each chase, a completion limit of 5 cycles for the
in-place case, the loaded row with one bit flipped for STORE after LOAD,
the loaded row for LOAD after STORE, and the opposite overlap for both.
Each of these 16 runs failed at its check with the design and the model in
the checkout.

Gate-level runs, coverage and mutants are left to the sign-off command and
were not run here. The wrap of the 32-bit counters is not reached by any
run.

6 Mutants
=========

The sign-off command's mutant check runs in CI on both levels and passes.
Two early survivors were answered with better tests: a dropped poison bit
of a row forwarded from the second queue slot (the ecc run now reads rows
while they are queued, from each slot in turn), and the flip decode of
particular bit positions (the ecc run now sweeps every stored bit through
both injection fields, as single errors in each half and as double errors
in one half). Each run draws its own sample of mutants. The runs on the
frozen RTL drew two survivors (``init_write`` and the occupancy shadow)
and caught the rest of their draw: 30 of 30 and 18 of 20 control mutants,
the top's sign-off run of the final layout included. The runs on the RTL
with three load beats (sign-off runs of run trf 21 and trf B0 03) drew
the ``change`` survivor, and B0's run drew two more in the interlock. B0's
check still passed, with 15 of 20 control mutants caught (at least 14).

6.1 Survivors
-------------

Every survivor seen in any run is listed in the table below with its
answer: a run that catches it, a proof that no port of the top shows it
(section 6.3), or the reasoning where no proof was reached.

==============================================  ===========  =====================================
Survivor                                        Level        Answer
==============================================  ===========  =====================================
``in_range`` of the low half's correction       partition    proved for every word that the write
stuck at 1                                                   port can store; the SRAM returning
                                                             only such words is reasoned
``rd_corrected`` of the partition left out      partition    proved
of reset
``init_write`` enabled during the               A0, B0 top   proved, in two parts
partition's reset (bank 6)
occupancy shadow of bank 7 reset to two         A0, B0 top   proved
``change`` of tile 8 left out of the STORE      A0, B0 top   reasoned, not proved; the readers
stream's current op (``~change`` stuck at 1                  run passes with it
in ``current_valid``)
stale number of the STORE stream's tile 10      B0 top       caught by ``test=readers`` at cycle
not taken on a CONFIG change                                 1607 (``ld_ready`` design 0, model 1)
CONFIG term of the OPERAND stream's current     B0 top       caught by ``test=readers`` at cycle
flag of tile 2 inverted                                      2221 (``ld_ready`` design 1, model 0)
==============================================  ===========  =====================================

The ``init_write`` mutant writes the entry under ``init_entry`` while the
partition's reset is held (entry 0, or in the first cycle of a reset
during initialization the entry reached), and in that first cycle it can
also turn a read into a write, which leaves the SRAM's read register
different. After the reset the initialization writes every entry again, at
edges R+3 to R+66, and no op is accepted before cycle R+72 (Majorca-TRF
interface definition, section 6.1). The check stage takes the read
register only in the cycle after a read, and the reset clears the read
pipeline, so the register is loaded again before it is used. Section 6.3
proves this in two parts.

Both flags of the STORE op clear at the same completion, so the ``change``
survivor keeps a current flag only on an op that is also stale. A writer
behind it then waits for the whole op through the stale number, and the
row chase that the kept flag adds is satisfied by then, because every row
of an op has issued before it completes. The readers run passes with the
mutant applied (``make bench-extra-mutants``), and the proof tried in
section 6.3 found no answer.

6.2 Bench beside the locked bench
---------------------------------

The B0 survivors need a case in which a LOAD follows a stalled read op on
one tile, once with a CONFIG change between them and once without, with
the issue cycles checked against the reference model. Since the bench is
locked, these cases stand in a bench of their own.
``tb_extra/trf_tb_extra.sv`` is a copy of the bench's top that adds the
run ``test=readers``, built with the bench's own files. On every tile it
stalls the store sink under a 16-row STORE, changes the tile by a CONFIG
and sends a 16-row LOAD, which must complete 17 cycles after the STORE's
done pulse, and then stalls the operand sink under a 16-row OPERAND
followed by a 16-row LOAD on the same entry, which must not complete
while the OPERAND waits.

Two further runs of this bench check the order of a register clear against
events in the cycles around it (interface definition, sections 4.8, 7.2
and 7.3). The clk side's perform cycle P of a write is not seen at the
ports, so each run first clears an OP_ERROR set by a dropped op with
nothing else near, twice, and takes P from the fall of ``sts_error`` in
P+2. Every later write starts on an ``aclk`` edge at the same distance
from its handshake. The design's write is kept off the model, and the
model is given the write in cycle P itself, so that the bench's own
comparisons stay exact. Both runs check that each event lands in its
planned cycle.

* ``test=status_order`` places an error event from P-4 to P+3 in 64
  trials: a one-row STORE of a pool row loaded poisoned, cleared with 0x1
  or 0x7, a dropped op cleared with 0x1, 0x4 or 0x7, and a poisoned row
  while UNCORRECTABLE is already set, cleared with 0x1, 0x2 or 0x7. In
  every trial ``sts_error`` must be high two cycles after the event
  (g+7 for a row, h+3 for a drop) and must equal, in every cycle of the
  window, the status worked out from the rules. ERR_STATUS, ERR_LOG and
  UNCORRECTABLE_COUNT are then read back.
* ``test=counter_order`` puts a LOAD row, a RESULT row, a STORE beat and
  an OPERAND beat into one cycle from P-4 to P+3 around a PERF_CLEAR, in
  8 trials. LD_ROWS must equal ST_ROWS and RES_ROWS must equal OPND_ROWS,
  and each must read 1 for events in P or later and 0 for earlier ones.

The exact counts assume that a PERF_CLEAR write is performed at the same
distance from its handshake as an ERR_STATUS write, which the interface
definition does not state. The rule that a LOAD or RESULT row shows from
cycle t+2 is checked only through the clear's boundary, against the
STORE and OPERAND beats of the same cycle.

The top, B0 and B1 list this bench as an ``[[extra_bench]]`` with the runs
``+test=readers``, ``+test=status_order`` and ``+test=counter_order``, and
the partition with the run ``+test=readers``. B0's entry takes
the patched model and bench files from ``build/b0/src`` and the define
``TRF_B0``, and the partition's entry adds the top's RTL around the
partition, as its own bench does. The sign-off command counts an extra
bench in its coverage and mutant checks, and leaves it out at a release
(``--release``), where the locked bench alone binds. Its bench check runs
the locked bench alone, and on the top a bench-only run passed 15 of 15
items without the readers run. Coverage-only runs of the top and of the
partition built the readers run as a second bench, which passed, and
reported 100% of lines and branches by the locked bench alone.

The test ``test=order`` of the locked bench answers a third B0 survivor,
which inverted bit 3 of one term of ``pick_seq`` in ``trf_interlock.v``
(line 200), in the STORE stream's stale number. That number matters only
when a LOAD or RESULT follows a STORE on one tile and a CONFIG changed the
tile between them, so that the writer must wait for the whole STORE
(interface definition, sections 3.3 and 4.2). The run stalls the store
sink under a 16-row STORE on tile 1, changes the tile's stride by a
CONFIG and sends a 16-row LOAD to it, which must complete 17 cycles after
the STORE's done pulse. The STORE is the fifth of the run, so its number
has bit 3 clear, and the mutant makes the LOAD wait for a later STORE.
With the mutant applied to a copy of the RTL the run failed at cycle 1028
(``ld_ready`` design 0, model 1) on A0 and on B0, in both simulators.

6.3 Proofs
----------

Each proof runs on a copy of the RTL in which the mutant's register
stands beside the original's, fed by the original's signals, with an
assertion that the two agree wherever a port can see them. Where the
assertion holds in every cycle, the top with the mutant runs exactly as
the original. The assertion is judged from any starting state, after the
mutated register's reset has acted once. Registers behind clock gates,
the SRAM macros, the AXI4-Lite slave (on ``aclk``) and the partitions not
under proof are cut, so that their outputs take any value in every
cycle. This covers all that they can do, so a proof on the cut design
holds on the whole one. The proofs run in SymbiYosys, and each has a bad
case, a mutant that a port does show, on which the same proof must fail.

The proofs and their results are listed in the table below.

=================  ============================  =================  ==========================
Survivor           Property                      Engine, result     Bad case
=================  ============================  =================  ==========================
``rd_corrected``   with ``rd_valid`` high, the   k-induction,       flag loaded in reset
                   mutant's flag equals the      depth 2: pass on   alone: fails at step 5
                   partition's                   A0 and B0
occupancy          bank 7's full flag of the     PDR: pass on A0    full flag set by reset:
                   mutant equals the top's in    (43 s) and B0      fails at step 1
                   every cycle                   (23 s)
``init_write``,    after a reset, bank 6 gets    PDR: pass on A0    bank 6 never read at all:
top                no read and holds no queued   (374 and 596 s)    fails at step 79
                   write while it initializes    and B0 (398 s)
``init_write``,    with the top's condition      PDR: pass on A0    entry 5 left out of the
partition          assumed, the check stage      and B0 (9 s)       initialization: fails at
                   never takes a read that the                      step 68
                   mutant's SRAM pins leave
                   different
=================  ============================  =================  ==========================

The top reads ``rd_corrected`` of a partition only as ``bank_rd_valid &
bank_rd_corrected`` in the register block, so the first proof covers the
top's ports.

For ``init_write`` the partition's proof marks an entry where one of the
two designs writes it and the other does not, and marks the read register
where the two read apart or read a marked entry. Both parts start to
judge once the bank's ``rst_n`` has been low after the first edge, which
puts the top's units into reset in the same cycle, and ``bank_rst_n`` has
followed. The top's part holds bank 6 in its place with its initialization
and cuts the other seven partitions.

A proof of the ``change`` survivor that compares two whole tops (gated
registers taken as enabled registers, from a start of zeros) found no
answer in 10 minutes.

The ``in_range`` survivor was proved in two steps, because a direct proof
over the partition did not finish in ten minutes. The encoder and the
syndrome check are sums over GF(2), so the syndrome of a stored word is
the syndrome of its flip pattern once every code word has a zero
syndrome, and that holds when it holds for the 257 unit data words. The
run ``trf_ecc_words`` checks the unit words and then classifies all
35,779 flip patterns of none, one or two bits in the 267 bits of the low
half. None has the parity bit set with a position above 266, the last
data position, so the stuck ``in_range`` changes no class. On the mutant
copy the run gives the design's classes exactly (digest 0x18f0f672, 267
corrected and 35,511 uncorrectable), and on a bad copy with ``in_range``
stuck at 0 every single error reads as uncorrectable. That the SRAM
returns only words that the write port stored rests on the
initialization of section 6.1, with no request to a bank before it ends,
which the top's part of the ``init_write`` proof shows for bank 6.

6.4 Targets
-----------

The targets below apply each survivor by script
(``scripts/interlock_mutants.py``, ``scripts/survivor_mutants.py``) to a
copy of the RTL and show its answer.

================================  ==============================================
Target                            Shows
================================  ==============================================
``make bench-extra``              the readers, status_order and
                                  counter_order runs pass on A0 and on B0
``make bench-extra-order-cases``  status_order fails on a register block
                                  whose ERR_STATUS clear acts a cycle early,
                                  and counter_order on one that counts LOAD
                                  and RESULT rows a cycle late
``make bench-extra-mutants``      the readers run fails on the B0 survivors,
                                  at cycles 1607 and 2221, and passes with the
                                  ``change`` survivor
``make bench-extra-survivors``    the readers run passes on copies with
                                  ``in_range``, ``rd_corrected``,
                                  ``init_write`` and the occupancy shadow, as
                                  no port shows them
``make survivor-ecc-words``       the classes of the ``in_range`` copy equal
                                  the design's, and the bad copy's differ
``make survivor-proofs``          the proofs of section 6.3 on A0, in 7 to 11
                                  minutes
``make survivor-proofs-b0``       the same proofs on B0
``make survivor-proofs-bad``      the bad cases, each of which must fail
================================  ==============================================

7 Revision B0
=============

7.1 Bench
---------

Revision B0 adds store priority (interface definition, section 4.7) and
reads ID 0x54524602. Its bench is this bench with the patch
``eco/b0/bench.patch``, which ``make b0-sources`` applies to a copy in
``build/b0/src`` with the RTL and model patches. A build with ``TRF_B0``
defined expects the B0 ID, and a build without it expects the A0 ID, so
the patched bench serves both revisions. The design file
``designs/trf_b0.json`` names the copied sources, defines ``TRF_B0`` and
adds test=b0 to the eleven runs of section 3.

The patch adds the runs below, in ``tb/trf_tb_b0_tests.svh``. The sign-off
bench takes at most twelve runs, so test=b0 runs the three cases one after
another, and each of them can also be run alone.

=====================  ============================================  ==================
Run                    Covers                                        Reference
=====================  ============================================  ==================
test=b0_r7             the STORE row of finding R7 granted in the    4.7, finding R7
                       fifth cycle of its wait (section 7.2)
test=b0_hold           priority held through a full bank, and an     4.7
                       OPERAND row granted at its limit (7.2)
test=b0_operand_bound  wait limits of every read bank row in         4.7
                       random traffic on shared banks (7.3)
test=b0                the three cases above in one run              4.7, finding R7
=====================  ============================================  ==================

7.2 Store priority at exact cycles
----------------------------------

Both cases place their rows with the gates of section 3.1. A one-row
STORE (tile 10, pool row 131) and a 16-row OPERAND (tile 13, pool rows 259
to 379, stride 8) are first requested in the same cycle T, all in bank 3.
One-row RESULT writes of bank 3 issue in T and T+1, so the queue is full
in T+2. The hold case adds one-row LOAD writes of bank 3 in T+3 and T+5,
so the bank is also full in T+4 and T+6. A read row that finds its port
empty and its sink ready is taken six cycles after its grant, which gives
the grant cycles at the ports.

The grants of bank 3 that each case expects at WQ_DEPTH 2 are given below.

=====  ==========================  =================================
Cycle  test=b0_r7                  test=b0_hold
=====  ==========================  =================================
T      OPERAND row 0, write        OPERAND row 0, write
T+1    OPERAND row 1, write        OPERAND row 1, write
T+2    full, nothing granted       full, nothing granted
T+3    OPERAND row 2               OPERAND row 2, write
T+4    STORE with priority         full, STORE keeps its priority
T+5    OPERAND row 3               STORE with priority, write
T+6                                full, nothing granted
T+7                                OPERAND row 3
=====  ==========================  =================================

Each case first checks that the writes and OPERAND rows 0 to 2 issued as
placed, and fails if they did not. It then asserts the STORE grant and
the grant of OPERAND row 3, and compares the STORE row with the row
loaded before. In test=b0_r7 the STORE row is granted in the fifth cycle
of its wait, as in the example of the interface definition, section 4.7.
In test=b0_hold it is granted in the sixth, and OPERAND row 3, first
requested in T+4, is granted in T+7, the latest cycle that the rule
allows. At other depths the cases print their cycles and assert only
that the STORE row is granted within five cycles of its request.

7.3 Read wait limits
--------------------

test=b0_operand_bound runs 32 rounds of 120 random ops with both sinks
ready in every cycle and random load and result sources. STORE and
OPERAND ops use tiles 0 to 7 and writes use tiles 8 to 15, so that no read
op waits for another op. Half of the entries have stride 8 and one in six
has stride 16. Such a tile lies in bank 3, or in a random bank one time in
four, so that the two read streams and the writes meet there.

With both sinks ready, the bench derives from the ports the cycle in
which each read row is first requested. A row issued in cycle g is taken
in g+6, and credits are never short, because at most six rows of a
stream are between issue and port. A row is therefore first requested in
the cycle after the row before it on its stream was issued, or two cycles
after its op's handshake where that is later (interface definition,
sections 4.1 to 4.3). A zero row issues in the cycle of its request, so
every zero row checks the derivation. Every OPERAND bank row must be
granted within three cycles of its first request, and every STORE bank
row within five. The run fails unless it has also seen an OPERAND row
granted after exactly three cycles and a STORE row granted after four or
five, so that both limits are reached.

7.4 Results
-----------

On the B0 RTL (``eco/b0/rtl.patch``) against the B0 model, ``signoff run
signoff/trf_b0.toml --only lock,design,bench,coverage,mutants`` (``make
b0-function``, also in CI) passes: 16 of 16 bench items, every run of
section 3 and test=b0 among them. In test=b0 the R7 case's STORE row is
requested in cycle 156 and granted in 160, and the held case's in 270 and
275, with OPERAND row 3 granted in 277. Line and branch coverage is 100%,
and mutants are killed at 96.7% (90% in control logic) with three
survivors, in ``trf_interlock.v`` line 200, ``trf_bank.v`` line 66 and a
constant of the occupancy reset in ``trf_arbiter.v``. The first survivor
now fails test=order (below), and the other two are those of section 6.
The design review's
cover for finding B1, that priority comes only with a STORE request,
stands beside the bench, which sees only the ports. The root
``tb_extra/trf_b0_priority_check.sv`` reads the arbiter's count and the
STORE bank request by hierarchical names in every cycle of every run of
B0's bench (``make b0-priority-check``): over the 12 runs 836 cycles have
priority, none of them without a STORE bank request. A copy of B0's RTL
whose count rises in every cycle, requested or not, is refused (``make
b0-priority-check-case``). Both run in CI.

The runs below were made with the build line of the sign-off bench check,
in Verilator, at WQ_DEPTH 2, before the B0 RTL existed. Built without
``TRF_B0`` and run on the A0 RTL against the A0 model, the patched bench
passed the eleven runs of section 3 with the cycle counts of section 5.

The A0 RTL has no store priority, and is the bad case of the B0 runs. The
results on it are given below, against the B0 model with ``TRF_B0``
defined, as ``designs/trf_b0.json`` builds them, and against the A0 model,
where the model comparison passes and the bench's own assertions fail.
Each of these runs took under 0.1 s.

=====================  =====================================  ======================================
Run                    A0 RTL, B0 model                       A0 RTL, A0 model
=====================  =====================================  ======================================
test=b0_r7             fail, cycle 166, ``st_valid`` design   fail, STORE requested in 156 and
                       0, model 1                             granted in 173, expected 160
test=b0_hold           fail, cycle 171, ``st_valid`` design   fail, STORE requested in 160 and
                       0, model 1                             granted in 179, expected 165
test=b0_operand_bound  fail, cycle 141, ``tile_ready``        fail, a STORE bank row granted seven
                       design 0, model 1                      cycles after its request, limit five
test=b0                fail, cycle 166, as test=b0_r7         fail, as test=b0_r7
=====================  =====================================  ======================================

Of the eleven runs of section 3 on the A0 RTL against the B0 model, only
test=ecc passed. The runs test=streams, test=resets, test=registers and
test=handshake failed at their first read of ID, and the other six at a
STORE row that the B0 model grants earlier.

The scratch stand-in of section 5, with the B0 model as the design, gave
the results below. It passes every run of section 3 but test=resets and
test=handshake, whose resets its slave does not model, with either
model. The event-driven simulator gave the same cycles for the three B0
cases, on the stand-in and on the A0 RTL.

=====================  =====================================================
Run                    Result on the stand-in with the B0 model
=====================  =====================================================
test=b0_r7             pass, 202 cycles, STORE requested 156, granted 160
test=b0_hold           pass, 208 cycles, STORE requested 160, granted 165,
                       OPERAND row 3 granted 167
test=b0_operand_bound  pass, 18,334 cycles, 0.8 s
test=b0                pass, 17,893 cycles, 0.4 s
=====================  =====================================================

The read bank rows of test=b0_operand_bound on the stand-in are counted
below by the cycles from their first request to their grant.

=======  ======  =====  ====  ===  ===  ===
Stream   0       1      2     3    4    5
=======  ======  =====  ====  ===  ===  ===
OPERAND  7,445   749    59    132
STORE    7,164   673    85    113  476  149
=======  ======  =====  ====  ===  ===  ===

Each own check of the B0 runs was seen to fail once, in a scratch copy of
the bench on the stand-in, with these faults: the OPERAND limit cut to two
cycles, the STORE limit cut to four, a STORE grant expected one cycle
early, a first request derived three cycles after the handshake instead
of two, and an operand sink ready in 90% of cycles for one round. On the
A0 RTL with the limit checks removed, test=b0_operand_bound failed
because no OPERAND row waited three cycles. The cases also passed on the
stand-in at WQ_DEPTH 1 and 3.

Open: the B0 runs on the B0 RTL. The B0 model still returns the A0 ID, so
every read of ID will differ between the B0 design and the model until
the model reads 0x54524602. The flow entries of ``designs/trf_b0.json``
are those of A0.

8 Revision B1
=============

Revision B1 gives the STORE stream priority from a wait count of 3
(interface definition, section 4.7). The model patch sets ``STORE_WAITS``
to 3 and ID to 0x54524603. The bench patch, applied after B0's, selects
B1's expected cycles with the define ``TRF_B1`` and adds two runs.
``designs/trf_b1.json`` keeps B0's list of twelve runs with test=b1 in
place of test=b0, since the bench check takes twelve runs at most, and
test=b1 runs every case of test=b0.

8.1 Runs
--------

The B1 cases and their expected cycles are given below. T is the cycle in
which the STORE row is first requested, and rows 2 and 3 are the OPERAND
rows of bank 3 that come after the two granted in T and T+1.

=======================  =====================================  ==================
Run                      B1 expectation                         B0 expectation
=======================  =====================================  ==================
test=b1_table            the interface definition's B1 table,   STORE in T+4
                         STORE granted in T+3 (cycle 4)
test=b0_r7 on B1         STORE in T+3, row 2 in T+4, row 3 in   T+4, T+3, T+5
                         T+5
test=b0_hold on B1       STORE in T+3, row 2 in T+5, row 3 in   T+5, T+3, T+7
                         T+7, writes in T, T+1, T+3 and T+5
test=b0_operand_bound    STORE within 4 cycles, OPERAND within  5 and 3
on B1                    3
test=b1                  all of the above                       --
=======================  =====================================  ==================

On B1's RTL all twelve runs of ``designs/trf_b1.json`` passed, and the
twelve runs of B0 still passed on B0's RTL. The workload over seeds 1 to
30 gave a mean of 3.438 rows a cycle on B1 (lowest 3.381, highest 3.472,
29 seeds at 3.4 or more), against 3.439 on B0.

8.2 Bad cases
-------------

Each B1 check was seen to fail on B0's rule, with B0's RTL and model and
the B1 bench built with ``TRF_B1``: test=b1_table failed with "STORE row
requested in cycle 1 granted in cycle 5, expected 4", test=b0_r7 with
"granted in 160, expected 159", test=b0_hold with "granted in 165,
expected 163", and the bound run with "requested in 133 and granted in
138, limit 4 cycles". The registers run on B0's RTL failed with "ID reads
0x54524602", and a table row changed in a scratch copy failed with
"cycle 5, bank 3 granted OPERAND, expected nothing".

B1's case in which the bank is full in the first cycle of priority (the
write of cycle 2 granted in cycle 3, interface definition, section 4.7)
has no directed run. The random and workload runs reach it, and an RTL
mutant that gives priority only at a count of exactly 3 failed test=workload,
test=tiles, test=review and test=b1. The model-checking rules of the
ordering proof and the B0 store-priority assertion beside the bench keep
B0's threshold and were not run on B1.
