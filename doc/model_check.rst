.. ==========================================================================
.. model_check.rst      Murphi models of the ordering rules
.. ==========================================================================

===================================
Majorca-TRF ordering model check
===================================

1 Models
========

The ordering rules of ``trf`` are checked by two Murphi models in
``model/murphi``. ``trf_bank_order.m`` follows one bank cycle by cycle from
the grant in the arbiter to the read data selected in the partition.
``trf_tile_order.m`` follows tile ops from the op register through the op
queues, the interlock and the row generators to completion. Both are
checked with rumur, and ``make -C model/murphi`` builds and runs every
configuration and every seeded fault (section 5). The bank model also has
the store priority of revision B0 behind a switch (section 2.5), and the
targets ``a0`` and ``b0`` run the configurations and faults of one
revision alone. A run fails on a property violation, a checker error, a
missing summary line or a run past 300 s. Models are checked with four
threads and seeded faults with one, so that each run reports the same
result every time.

2 Bank model
============

2.1 Content
-----------

The arbiter, the top's occupancy shadow, the steering register, the
partition input register, the write-holding queue, the SRAM and the two
read stages after it are separate state. The grant is made in cycle g, the
request reaches the partition input register in cycle g+2, a write is
queued at edge g+3, and the forwarded or SRAM data is selected in cycle
g+4. The top and the partition each decide the drain on their own, by the
rules of the interface definition, section 4.6.

Each stream holds at most one requested row, which it keeps until it is
granted, since a row's beat or credit stays available once it is there.
A new row may be requested in any cycle, to any entry, with any value, so
rows of different tiles collide freely. Writes carry one of two values.
Every row holds the zero-fill value after reset. A ghost copy of every row
is updated in the grant cycle and gives the value that each read must
return.

2.2 Properties
--------------

The following properties are checked in every reachable state.

==============================  ============================================
Property                        Check
==============================  ============================================
Shadow equals queue             the partition's occupancy in cycle g+2
                                equals the shadow in cycle g, and both sides
                                drain in the same cycle
No write to a full queue        a write in the input register finds the
                                queue below ``WQ_DEPTH`` before the drain
Data                            the selected row equals the newest value
                                granted before the read, and the old value
                                for a write granted in the same cycle
No starvation                   a bank that has read requests in two
                                consecutive cycles grants a read in one of
                                them, and alike for writes
Progress                        a bank with a request or a queued write
                                grants or drains in every cycle
==============================  ============================================

The starvation and progress checks together exclude a deadlock. The
STORE stream can still lose to OPERAND in every cycle, which revision A0
allows.

2.3 Size
--------

The configurations are listed in the following table. The state counts are
those of the last run, with four threads on the shared machine.

===============  ========  =====  =======  ===========  =========
Run              WQ_DEPTH  Banks  Entries  States       Time (s)
===============  ========  =====  =======  ===========  =========
bank_depth2      2         1      2        2,383,345    6
bank_depth1      1         1      2        228,601      1
bank_two_banks   1         2      1        5,651,868    24
===============  ========  =====  =======  ===========  =========

Two banks of two entries at ``WQ_DEPTH`` 2 exceed the time limit, because
the states of the banks multiply (more than 288 million states after
15 minutes). Banks share nothing but the streams, and a stream that
requests another bank only looks idle to this one, which the free request
choice already covers. A single bank is therefore checked at both depths,
and the two-bank run at depth 1 covers streams split across banks.

2.4 Left out
------------

The model leaves out the row generators, the beats and credits behind a
request, error codes, poison, byte masks and injection. The data is one
of two values, which is enough to tell any two writes apart in some run.
The queue is modelled as a shifting FIFO.

2.5 Revision B0
---------------

The constant ``B0`` adds the store priority of the interface definition,
section 4.7, to the arbiter of the bank model. Each bank keeps the STORE
wait count, which rises in every cycle in which the STORE row of the bank
is not granted, whether the bank is full or the read goes to OPERAND, and
clears on a grant. With a count of 4 the STORE row is granted before an
OPERAND row of the bank. The model holds the count at 4 rather than
counting on to 5, which gives the same grants, because priority holds
from 4 upward and only a grant clears the count. Two ghost counts, apart
from the design's count, follow the wait of the STORE and the OPERAND row
of each bank. With ``B0`` false the new state stays zero, and the A0 runs
explore the same states as before.

The B0 runs check every property of section 2.2 and the following ones.

==============================  ============================================
Property                        Check
==============================  ============================================
STORE wait                      a STORE row requested for a bank is granted
                                in the sixth cycle of its wait at the latest
OPERAND wait                    an OPERAND row requested for a bank is
                                granted in the fourth cycle of its wait at
                                the latest
Bounds reached                  a reachable state has a STORE row that has
                                waited five cycles, and one has an OPERAND
                                row that has waited three, so neither bound
                                is looser than the design
==============================  ============================================

The two bounds are those of the interface definition, section 4.7. They
exclude starvation of either read stream. With the write bound and the
progress check of section 2.2 they also exclude a deadlock. The third
property is checked by two cover statements, and the checker reports an
error if either is never hit. The B1 runs set the threshold to 3, so that
the count holds at 3, and check the same properties with the STORE row
granted in the fifth cycle of its wait at the latest and a reached wait
of four cycles; the OPERAND bound is unchanged.

The B0 configurations are those of section 2.3 with ``B0`` set. The
following table gives the figures of one ``make model THREADS=2`` run, on
two threads instead of the default four, on the shared machine.

===============  ========  =====  =======  ===========  =========
Run              WQ_DEPTH  Banks  Entries  States       Time (s)
===============  ========  =====  =======  ===========  =========
b0_depth2        2         1      2        6,060,807    38
b0_depth1        1         1      2        678,309      4
b0_two_banks     1         2      1        8,439,944    78
===============  ========  =====  =======  ===========  =========

The A0 bank runs of the same command found the state counts of section
2.3 again, in 15, 1 and 54 s. The tile model takes every bank grant as a
free choice (section 3.1), so its order and completion checks hold for the
B0 arbiter without change.

3 Tile model
============

3.1 Content
-----------

The model holds the op register, the tile entries of two tiles, and for
each of the four streams its op queue of two, its row generator and, for
STORE and OPERAND, the ops whose rows are still on their way to the port.
Every accepted op copies its tile's entry and records its order as it
leaves the op register. For each stream it keeps the position of the
youngest earlier op of its tile that it must follow as a whole, and for
each other stream the position of the youngest one that it follows row by
row. Both step down when the head of that stream completes, because ops of
one stream complete in order.

Two ops on a tile are ordered when either of them writes. The later op
follows the earlier one row by row when the earlier op still holds the
tile's current entry and that entry does not repeat, and as a whole
otherwise. A CONFIG that changes a tile's entry marks every uncompleted op
of the tile as stale, so a later CONFIG that restores the old value does
not make them current again. A CONFIG that writes the value the entry
already holds is not a change. Row r of an op issues only once every op
that it chases has started and has issued row r in an earlier cycle, or
has issued all of its rows. An op chases only the youngest op of each
other stream, because the older ops of that stream finished issuing before
the youngest one started. Within one stream the generator keeps the order
by itself.

A tile entry is one of two values. One maps every row to its own pool row,
and the other repeats rows. Row grants, load beats, store takes, operand
takes and result beats are free choices in every cycle, within the
couplings below. A bank grant is such a choice too, which covers every
arbiter outcome. A row issued in one cycle may be taken at its port from
the next cycle on. The write beats of an op are not held per op, because
they follow from the skid and the rows already issued. The load source
gives beats only for LOAD ops already offered, and the engine gives result
beats in the order of the RESULT ops.

3.2 Streaming pairs
-------------------

Software may offer a streaming pair as two ops back to back on one tile,
with the same row count and an entry that does not repeat. One pair is
open at a time. The pairs and the couplings that make the first op depend
on the progress of the second are listed in the following table, with k
counting the rows of the pair from 0.

=============  ========  =========  =========================================
Pair           First op  Second op  Coupling
=============  ========  =========  =========================================
In place       OPERAND   RESULT     the engine takes operand row k only in
                                    the cycle in which it gives result
                                    beat k
Load, store    LOAD      STORE      the load source gives beat k only after
                                    the store sink has taken row k-1
Reload         OPERAND   LOAD       the engine takes operand row k only in
                                    the cycle in which it gives load beat k
=============  ========  =========  =========================================

The engine holds no row between cycles, and the store sink lets the source
run one row ahead. Under whole-op order each pair deadlocks at the row
counts of sections 6.4 to 6.6.

3.3 Properties
--------------

The following properties are checked. The order checks use a ghost record
of acceptance order and of stale ops, kept apart from the positions that
the design records and from the chase.

===============================  ===========================================
Property                         Check
===============================  ===========================================
Whole-op order                   an op starts only when every earlier op on
                                 its tile that it must follow as a whole
                                 (stale, or a repeating entry) has
                                 completed in an earlier cycle
Row order                        row r of an op issues only when every
                                 earlier ordered op on its tile has issued
                                 row r in an earlier cycle, or all of its
                                 rows, judged on the counts at the start
                                 of the cycle
In-order completion              each completing op is the oldest of its
                                 stream
Credits                          a read stream never has more rows in
                                 flight than its credits
Completion and deadlock          from every reachable state outside a
                                 half-offered pair, with no new ops, every
                                 grant given and every source and sink as
                                 fast as its coupling allows, all accepted
                                 ops complete
===============================  ===========================================

The row order check covers every ordered pair of streams, the two ops of
one stream included. The last property is checked by a drain mode that the
model may enter in any state outside a half-offered pair. In it every
choice is fixed, and every step moves a row, a beat or an op forward, so a
state that stops changing before idle is reported as a deadlock.

3.4 Size
--------

The tile model is checked in two configurations, listed in the following
table. ``tile_ops`` has three ops in flight with multi-row pairs, and
``tile_rows`` has multi-row ops of every kind, two at a time.

==========================  ========  =========
Item                        tile_ops  tile_rows
==========================  ========  =========
Tiles                       2         2
Entry values                2         2
Op queue depth              2         2
Ops past the op register    3         2
Rows of a paired op         1 to 3    1 to 3
Rows of any other op        1         1 to 3
Read credits                1         1
Load skid beats             3         3
Result skid beats           2         2
Engine rows                 0         0
Store sink rows ahead       1         1
==========================  ========  =========

The last run gave the following counts, with four threads on the shared
machine.

===========  ===========  =========
Run          States       Time (s)
===========  ===========  =========
tile_ops     518,888      70
tile_rows    166,214      22
===========  ===========  =========

Under whole-op order the in-place pair deadlocks from three rows, since the
result skid holds two beats, and the reload pair from four, since the load
skid holds three. The earlier
single configuration (three ops, OPERAND and RESULT ops of up to three
rows whether paired or not) no longer fits. With row by row order between
every pair it had explored 2.4 million states after 258 s, with more than
100,000 still queued on each thread, and it was stopped at 300 s. Unpaired ops
therefore have one row when three ops are in flight.

3.5 Left out
------------

The model leaves out dropped ops, reset, the exact six-cycle return
latency, zero rows, bytes, the banks themselves and the eight credits.
Besides the op register, at most three accepted ops are held at once, so
a full op queue behind a blocked op register is checked only in part. A
change between two entries that both do not repeat cannot be expressed
with two entry values. The stale marking that it relies on is checked
through a change to or from the repeating value and back. Only the three
couplings of section 3.2 are modelled, one pair at a time and only back to
back. Other ordered pairs (for example STORE after RESULT, or OPERAND after
LOAD) are checked for order, but not with a coupled source or sink.

4 Decisions
===========

The following points are not settled by the interface definition and were
fixed for the models. The RTL must match them or the models must change.

* An op chases only the youngest op of each other stream on its tile that
  it follows row by row, and a chased op that has not started counts as
  having issued no rows.
* An op accepted before a CONFIG that changed its tile's base, stride or
  rows is followed as a whole by every later op, even after another CONFIG
  has restored the old values.
* A position counts ops in a stream and steps down on each completion at
  its head, so no op number is reused while it is waited on.
* A queue entry vacated by a drain is not read again, because the
  forwarded row is captured in the cycle of the SRAM read.
* A partition write finds a free entry before the drain of the same cycle.
  The arbiter never grants a write to a full queue, so the partition needs
  no simultaneous drain and refill of a full queue.
* Deadlock freedom holds only for software that offers a streaming pair
  back to back on a tile whose rows do not repeat. A pair that is
  followed as a whole, because a CONFIG changed the entry between its ops
  or the entry repeats, can deadlock, as sections 6.4 to 6.6 show.

5 Seeded faults
===============

Every property was seen to fail on a faulty copy of its model. Each fault
is switched on by one constant, with ``B0`` set as well for the faults of
revision B0, and the run passes only when the checker stops with the
expected message. Three tile faults also restrict the pairs that software
offers, so that the deadlock found is the one of the named pair. The
faults are listed in the following table.

=========================  =========================================  ========
Run                        Fault                                      Message
=========================  =========================================  ========
fault_late_forward         forwarded row selected by slot in cycle    data
                           g+4, as before the fix for the design
                           review, finding R1
fault_full_grants_write    a full bank grants a write into the entry  starved
                           freed by its drain, as before the fix for
                           the design review, finding R3
fault_write_forward        a read takes the write of the same cycle   data
fault_no_row_order         whole-op order for every pair, in-place    deadlock
                           pairs only
fault_old_rule             row by row order only for RESULT behind    deadlock
                           OPERAND
fault_old_rule_reload      as fault_old_rule, reload pairs alone, of  deadlock
                           up to four rows
fault_chase_same           row r allowed once the chased op has       row
                           issued r rows
fault_chase_queued         a chased op that has not started counts    row
                           as finished
fault_chase_oldest         the chase follows the oldest op of a       row
                           stream instead of the youngest
fault_chase_stale          the chase ignores a CONFIG change          start
fault_chase_repeats        the chase ignores repeating rows           start
fault_b0_losses_only       the STORE count rises only on a loss to    store
                           OPERAND and clears in any other cycle, as
                           before the fix for the design review,
                           finding R7
fault_b0_no_priority       the A0 arbiter under the B0 bounds         store
fault_b0_priority_full     a STORE row with priority is granted on a  starved
                           full bank

fault_b1_b0_threshold      B0's threshold of 4 against B1's bound of  store
                           5 cycles
=========================  =========================================  ========

The B0 faults run with ``make -C model/murphi b0``, together with the B0
configurations, and the B1 fault with ``make -C model/murphi b1``,
together with the B1 configurations: ``B0`` set, ``STORE_WAITS`` at 3,
``STORE_BOUND`` at 5 and ``OPERAND_BOUND`` at 4 (interface definition,
section 4.7), at WQ_DEPTH 2 and 1 and on two banks. All three passed,
with 5,550,827, 612,789 and 8,240,452 states, and both covers were hit in
each, so neither bound is looser than the rule; the B1 fault stopped on
the store bound after 5 s.

6 Counterexamples
=================

Each counterexample below is a testbench case. Pool rows A and B are in one
bank (for example rows 3 and 11 of bank 3), and cycles count from the first
grant. In the tile cases, T is one tile whose entry does not repeat unless
the case says otherwise (for example base 0, stride 1, rows 4).

6.1 Late forward select
-----------------------

In cycle 0 RESULT and LOAD both request row A, and the RESULT write (new
data) is granted. In cycle 1 a STORE read of A and the LOAD write of A (old
data) are granted together. The read hits the RESULT entry in cycle 3. In
cycle 4 the bank has no read, so the RESULT entry drains and the LOAD
entry takes its place. A select in cycle 5 returns the LOAD data. The
STORE must return the RESULT data. This is the same-row form of the design
review, finding R1, whose own case (a read of row 3 while writes of rows
11 and 19 drain and refill the queue) should be tested as well.

6.2 Full bank granting writes
-----------------------------

In cycle 0 RESULT writes A. In cycle 1 an OPERAND read of A and a RESULT
write of A are granted, and the queue is full at depth 2. From cycle 2
a LOAD write to the bank and a STORE read of A are waiting. With the
faulty rule the full bank grants the LOAD write into the entry freed by its
drain in cycle 2 and no read, so the queue is still full in cycle 3 and the
STORE waits two cycles running. The test checks that every
read request to a bank whose writes continue is granted within two cycles.

6.3 Same-cycle read and write
-----------------------------

In cycle 0 a STORE read of A and a LOAD write of A with new data are
granted together. The STORE must return the data that A held before
cycle 0.

6.4 In-place pair under whole-op order
--------------------------------------

An in-place OPERAND op of three rows is followed by its RESULT op of three
rows on T. The bench engine takes an operand row only in the cycle in which
it gives the matching result beat. Rows 0 and 1 fill the result skid. If
the RESULT op waits for the whole OPERAND op, the engine cannot take
operand row 2, and both ops wait for ever. The test runs this pair and
checks that both ops complete. The same test with a repeating entry
(stride 0) is a software error and is not run.

6.5 Load and store under the old rule
-------------------------------------

A LOAD op of two rows is followed by a STORE op of two rows on T. The load
source gives beat 0 at once and beat 1 only after the store sink has taken
STORE row 0. LOAD row 0 is issued. If the STORE waits for the whole LOAD
op, beat 1 never comes and both ops wait for ever. With row by row order
the STORE issues its row 0 from the cycle after LOAD row 0, the sink
takes it, and the pair completes. The test runs this pair and checks that
both ops complete and that the STORE returns the loaded rows.

6.6 Reload under the old rule
-----------------------------

An OPERAND op of three rows is followed by a LOAD op of three rows on T.
The bench engine takes an operand row only in the cycle in which it gives
a load beat for it. With the two-beat load skid of the first freeze,
operand rows 0 and 1 fill the skid, and if the LOAD waits for the whole
OPERAND op, the engine cannot take operand row 2 and both ops wait for
ever. The test runs this pair and checks that both ops complete and that
each operand row returns the data that the row held before the LOAD op.
With the load skid of three beats the same pair deadlocks under the old
rule only from four rows, which the tile model's fault run
``fault_old_rule_reload`` shows. The bench keeps its three-row case.

6.7 Row compare off by one
--------------------------

A LOAD op and then a STORE op of one row each are accepted on T, and the
load beat is held back (``ld_valid`` low). The STORE starts at once. Its
row must not be issued until the LOAD row has been issued in an earlier
cycle. The test gives the load beat a few cycles later and checks that
the STORE returns the loaded data, which it would not if the STORE row were
issued before or in the same cycle as the LOAD row.

6.8 Chase of a queued op
------------------------

Two LOAD ops and then a STORE op of one row each are accepted on T, with
the load beats held back. The first LOAD starts and the second stays
queued. The STORE chases the second LOAD, which has not started, so its
row must wait. The test gives both beats later, with different data, and
checks that the STORE returns the data of the second LOAD.

6.9 Chase of the oldest op
--------------------------

Two LOAD ops and then a STORE op of one row each are accepted on T. Only
the first load beat is given, so the first LOAD issues its row and
completes while the second starts without a beat. The STORE row must wait
for the second LOAD row. The test gives the second beat later and checks
that the STORE returns its data.

6.10 Stale entry
----------------

A CONFIG gives T a repeating entry (stride 0, rows 2). A LOAD op of one row
on T is accepted with its beat held back. A second CONFIG gives T a
non-repeating entry with the same base, and a STORE op of one row on T
follows. The LOAD holds the old copy of the entry, so the STORE must not
start until the LOAD has completed. Tile row 0 is the same pool row in
both entries. The test gives the load beat later and checks that the
STORE returns the loaded data and that its done pulse comes after the
LOAD's. The test should also be run with a first CONFIG that changes the
entry and a second that restores the one that the LOAD copied, where the
STORE must still wait.

6.11 Repeating entry
--------------------

A CONFIG gives T a repeating entry (stride 0, rows 2). A LOAD op and then
a STORE op of one row each are accepted on T, with the load beat held
back. The STORE must not start until the LOAD has completed, because the
rows of T repeat. The test gives the load beat later and checks that the
STORE returns the loaded data and that its done pulse comes after the
LOAD's.

6.12 STORE count cleared by a full bank
---------------------------------------

This is the case of the design review, finding R7, with a second full
cycle inside the wait. In cycle 0 a STORE row and an OPERAND row of one
bank are requested, the queue is empty, and RESULT writes the bank in
every cycle in which it can. OPERAND wins in cycles 0 and 1 with a write
beside it, so the bank is full in cycle 2. OPERAND wins again in cycle 3,
and the bank is full in cycle 4. The STORE count is 4 at the start of
cycle 4, which is full, so the STORE row is granted in cycle 5, the sixth
cycle of its wait. A count of losses to OPERAND alone clears in cycles 2
and 4 and never reaches 4, so the STORE row waits for as long as OPERAND
rows come.

The test reads two tiles of bank 3 (stride 8) with an OPERAND op and a
STORE op of 16 rows each, and writes a third tile of bank 3 with a RESULT
op of 16 rows whose beats are always offered. Both sinks are always ready.
It compares every port with the reference model of revision B0, and
checks that STORE rows reach their port while the OPERAND op still runs.

7 Findings
==========

The checked design passes every property in every configuration of
sections 2.3, 2.5 and 3.4. Neither model found a fault in the rules of the
interface definition at these sizes. In revision B0 both wait bounds are
reached, and the count of the design review, finding R7, fails the STORE
bound with the trace of section 6.12.

Two faults of the tile model itself were fixed when it was extended to row
by row order. Its row check read the OPERAND count after the issue of the
same cycle, so it would have passed a RESULT row issued in the same cycle
as the OPERAND row. The check now reads the counts at the start of the
cycle. It also compared the two copies of the entry, so a CONFIG that
changed the entry and a second one that restored it left the pair row by
row, where the interface definition asks for whole-op order. Ops are now
marked stale on a change. Neither fault gives a test beyond sections 6.7
and 6.10. The first runs of the earlier model reported a deadlock that came
from the model itself, where a result beat given in the cycle in which its
RESULT op left the op register was lost. It was fixed in the model and
gives no test.
