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
configuration and every seeded fault (section 5). A run fails on a
property violation, a checker error, a missing summary line or a run past
300 s. Models are checked with four threads and seeded faults with one, so
that each run reports the same result every time.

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
STORE stream can still lose to OPERAND in every cycle, which the
interface definition allows.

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
request, the B0 store priority, error codes, poison, byte masks and
injection. The data is one of two values, which is enough to tell any two
writes apart in some run. The queue is modelled as a shifting FIFO.

3 Tile model
============

3.1 Content
-----------

The model holds the op register, the tile entries of two tiles, and for
each of the four streams its op queue of two, its row generator and, for
STORE and OPERAND, the ops whose rows are still on their way to the port.
Every accepted op copies its tile's entry and records its dependences as
it leaves the op register. A dependence is kept as the position of the
youngest conflicting op in each stream, which steps down when the head of
that stream completes, because ops of one stream complete in order.

A RESULT op that section 3.3 of the interface definition excepts from an
OPERAND op records a chase on the youngest such OPERAND op of its tile.
Its row r issues only once that op has started and has issued row r in an
earlier cycle, or has issued all of its rows. An older excepted OPERAND op
needs no chase of its own, because it finished issuing before the younger
one started.

A tile entry is one of two values. One maps every row to its own pool row,
and the other repeats rows, so it never takes the exception. Row issue,
load beats, store takes and the engine are free choices in every cycle. A
bank grant is such a choice too, which covers every arbiter outcome. A row
issued in one cycle may be taken at its port from the next cycle on.

The engine is a streaming engine that holds no row between cycles. It
takes an operand row of an in-place pair only in the cycle in which it
gives the matching result beat, and takes every other operand row at will.
Software offers an in-place pair as an OPERAND op followed at once by a
RESULT op of the same tile and row count, and only where the entry does
not repeat. The load source gives beats only for LOAD rows already
accepted, and the engine gives result beats in the order of the RESULT
ops.

3.2 Properties
--------------

The following properties are checked. The order checks use a ghost record
of acceptance order, kept apart from the dependences that the design
records.

===============================  ===========================================
Property                         Check
===============================  ===========================================
Order                            an op starts only when every earlier op on
                                 its tile that it must follow has
                                 completed in an earlier cycle
Row chase                        a RESULT row r of an excepted op issues
                                 only after every earlier OPERAND op on its
                                 tile has issued row r in an earlier cycle,
                                 or all of its rows
In-order completion              each completing op is the oldest of its
                                 stream
Credits                          a read stream never has more rows in
                                 flight than its credits
Completion and deadlock          from every reachable state, with no new
                                 ops and every source, sink and grant
                                 ready, all accepted ops complete
===============================  ===========================================

The last property is checked by a drain mode that the model may enter in
any state outside an in-place pair. In it every choice is fixed, so a state
that stops changing before idle is reported as a deadlock.

3.3 Size
--------

The configuration is given in the following table.

=========================  =======
Item                       Value
=========================  =======
Tiles                      2
Op queue depth             2
OPERAND, RESULT rows       1 to 3
LOAD, STORE rows           1
Read credits               1
Ops past the op register   3
Engine rows                0
=========================  =======

The run explored 1,575,591 states in 117 s with four threads, and gives
the same count with two.

Three rows are the least at which the missing exception deadlocks the
engine, since the result skid takes two beats. Eight credits, more
ops past the op register and LOAD and STORE ops of several rows exceed the time limit.
At four ops past the op register and one credit the run had explored about 4 million
states, with more than a million still queued, when it was stopped at
300 s.

3.4 Left out
------------

The model leaves out dropped ops, reset, the exact six-cycle return
latency, zero rows and the banks themselves. Besides the op
register, at most three accepted ops are held at once, so a full op queue
behind a blocked op register is checked only in part.

4 Decisions
===========

The following points are not settled by the interface definition and were
fixed for the models. The RTL must match them or the models must change.

* A RESULT op chases only the youngest excepted OPERAND op of its tile,
  and a chased op that has not started counts as having issued no rows.
* A dependence counts positions in a stream and steps down on each
  completion at its head, so no op number is reused while it is waited on.
* A queue entry vacated by a drain is not read again, because the
  forwarded row is captured in the cycle of the SRAM read.
* A partition write finds a free entry before the drain of the same cycle.
  The arbiter never grants a write to a full queue, so the partition needs
  no simultaneous drain and refill of a full queue.
* Deadlock freedom holds only for software that offers an in-place
  OPERAND and RESULT pair back to back on a tile whose rows do not repeat.
  Any other pairing that makes the engine wait for result rows can
  deadlock, as the first case of section 6 shows.

5 Seeded faults
===============

Every property was seen to fail on a faulty copy of its model. Each fault
is switched on by one constant, and the run passes only when the checker
stops with the expected message. The faults are listed in the following
table.

=========================  =========================================  =======
Run                        Fault                                      Message
=========================  =========================================  =======
fault_late_forward         forwarded row selected by slot in cycle    data
                           g+4, as before the fix for the design
                           review, finding R1
fault_full_grants_write    a full bank grants a write into the entry  starved
                           freed by its drain, as before the fix for
                           the design review, finding R3
fault_write_forward        a read takes the write of the same cycle   data
fault_no_exception         RESULT always waits for the OPERAND op     deadlock
                           to complete
fault_chase_same           chase allows row r once the OPERAND op     chase
                           has issued r rows
fault_chase_queued         a chased op that has not started counts    chase
                           as finished
=========================  =========================================  =======

6 Counterexamples
=================

Each counterexample below is a testbench case. Pool rows A and B are in one
bank (for example rows 3 and 11 of bank 3), and cycles count from the first
grant.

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

6.4 Missing exception
---------------------

An in-place OPERAND op of three rows is followed by its RESULT op on the
same tile, whose entry does not repeat. The engine passes each operand row
straight to a result beat. Rows 0 and 1 fill the result skid. Without the
exception the RESULT op waits for the OPERAND op, whose row 2 the engine
cannot take, so both wait for ever. The test runs this pair with
``res_valid`` raised only for rows already taken on the operand stream
and checks that both ops complete. The same test with a repeating entry
(stride 0) is a software error and is not run.

6.5 Chase of the same cycle
---------------------------

An OPERAND op and then a RESULT op of one row each are accepted on one
tile with an entry that does not repeat. The operand stream is held back
(``opnd_ready`` low until its credits run out, or a bank conflict) so that
the OPERAND row is not issued. The RESULT beat is offered. The RESULT row
must not be issued before the OPERAND row, which the test sees as the
OPERAND op returning the data that the row held before the RESULT op.

6.6 Chase of a queued op
------------------------

Two OPERAND ops and then a RESULT op of one row each are accepted on one
tile with an entry that does not repeat. The first OPERAND row is held
back as in section 6.5, so the second OPERAND op stays queued. The RESULT
row must not be issued until the second OPERAND op has issued its row, and
the second OPERAND op must return the old data.

7 Findings
==========

The checked design passes every property in every configuration of
sections 2.3 and 3.3. Neither model found a fault in the rules of the
interface definition at these sizes. The first runs of the tile model
reported a deadlock that came from the model itself, where a result beat
given in the cycle in which its RESULT op left the op register was lost.
It was fixed in the model and gives no test.
