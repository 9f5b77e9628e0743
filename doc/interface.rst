.. ==========================================================================
.. interface.rst        ports, registers and cycle behaviour of trf
.. ==========================================================================

================================
Majorca-TRF interface definition
================================

1 Overview
==========

Majorca-TRF (module ``trf``) is the tile register file of a core's matrix
extension. It holds 16 tiles, eight for each of two threads, in a pool of
512 rows of 512 bits. Pool row ``p`` is held in bank ``p[2:0]`` at entry
``p[8:3]``. Four valid/ready row streams each move one 512-bit row per
cycle: load (writes), store (reads), operand (reads) and result (writes).
Tile operations arrive on their own valid/ready interface, completions
leave on the status outputs, and an AXI4-Lite slave on ``aclk`` gives
access to error, debug and performance registers.

All stream, tile-op and status ports are synchronous to ``clk``. The
register port is synchronous to ``aclk``, which is ``clk`` divided by two
outside the block with rising edges aligned. Every reset is synchronous and
active low.

Cycle numbers in this document count rising edges of ``clk``. A signal
"in cycle t" is its value between edge t and edge t+1. A handshake "in
cycle t" is valid and ready both high in cycle t, and takes effect at edge
t+1.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. They are placed
on the south edge.

=============  =====  =====  ==============================================
Port           Dir    Width  Function
=============  =====  =====  ==============================================
clk            in     1      main clock, 1.0 GHz
aclk           in     1      register clock, clk divided by two
rst_n          in     1      clk-domain reset, active low
aresetn        in     1      aclk-domain reset, active low
scan_en        in     1      scan shift enable, low in functional mode
scan_in        in     81     scan chain inputs
scan_out       out    81     scan chain outputs
=============  =====  =====  ==============================================

Scan chains 8b to 8b+7 belong to bank partition b (b = 0 to 7). Chains 64
to 79 are the top level's ``clk`` chains and chain 80 is its ``aclk``
chain. In functional mode ``scan_en`` is low and the scan outputs carry no
meaning.

2.2 Row streams
---------------

Each stream has one 512-bit row and a poison bit per beat. Byte k of a row
is ``data[8k+7:8k]``. Load and store lie on the west edge, operand and
result on the east edge.

==============  =====  =====  ===========================================
Port            Dir    Width  Function
==============  =====  =====  ===========================================
ld_valid        in     1      load beat offered
ld_ready        out    1      load beat accepted
ld_data         in     512    load row
ld_poison       in     1      load row is poisoned
st_valid        out    1      store beat offered
st_ready        in     1      store beat taken
st_data         out    512    store row
st_poison       out    1      store row is poisoned
opnd_valid      out    1      operand beat offered
opnd_ready      in     1      operand beat taken
opnd_data       out    512    operand row
opnd_poison     out    1      operand row is poisoned
res_valid       in     1      result beat offered
res_ready       out    1      result beat accepted
res_data        in     512    result row
res_poison      in     1      result row is poisoned
==============  =====  =====  ===========================================

A source keeps valid high, with stable data and poison, until its beat is
taken. The block does the same on the store and operand streams.

2.3 Tile operations and status
------------------------------

Tile operations and status lie on the north edge.

=============  =====  =====  ============================================
Port           Dir    Width  Function
=============  =====  =====  ============================================
tile_valid     in     1      operation offered
tile_ready     out    1      operation accepted
tile_opcode    in     3      0 CONFIG, 1 LOAD, 2 STORE, 3 OPERAND,
                             4 RESULT, 5 to 7 reserved
tile_thread    in     1      thread of the tile
tile_index     in     3      tile within the thread
tile_rows      in     5      CONFIG: rows of the tile; stream op: rows N
tile_bytes     in     7      CONFIG: bytes of each row
tile_base      in     9      CONFIG: pool row of tile row 0
tile_stride    in     9      CONFIG: pool rows between tile rows
tile_tag       in     4      stream op: tag returned at completion
sts_ld_done    out    1      a LOAD op completed (one-cycle pulse)
sts_ld_tag     out    4      its tag
sts_st_done    out    1      a STORE op completed
sts_st_tag     out    4      its tag
sts_opnd_done  out    1      an OPERAND op completed
sts_opnd_tag   out    4      its tag
sts_res_done   out    1      a RESULT op completed
sts_res_tag    out    4      its tag
sts_busy       out    1      some accepted stream op has not completed
sts_error      out    1      ERR_STATUS is not zero
=============  =====  =====  ============================================

The tile number is ``{tile_thread, tile_index}``, 0 to 15. The fields that
an opcode does not use are ignored. A tag output holds its value only in
the cycle of its done pulse and is zero otherwise. The status outputs have
no ready: every pulse must be taken.

2.4 Register port
-----------------

The AXI4-Lite slave has a 12-bit address and 32-bit data, and lies on the
north edge. It is synchronous to ``aclk``.

==============  =====  =====  ===========================================
Port            Dir    Width  Function
==============  =====  =====  ===========================================
s_axi_awvalid   in     1      write address valid
s_axi_awready   out    1      write address ready
s_axi_awaddr    in     12     write address
s_axi_wvalid    in     1      write data valid
s_axi_wready    out    1      write data ready
s_axi_wdata     in     32     write data
s_axi_wstrb     in     4      write strobes, ignored
s_axi_bvalid    out    1      write response valid
s_axi_bready    in     1      write response ready
s_axi_bresp     out    2      write response, OKAY (0) or SLVERR (2)
s_axi_arvalid   in     1      read address valid
s_axi_arready   out    1      read address ready
s_axi_araddr    in     12     read address
s_axi_rvalid    out    1      read data valid
s_axi_rready    in     1      read data ready
s_axi_rdata     out    32     read data
s_axi_rresp     out    2      read response, OKAY (0) or SLVERR (2)
==============  =====  =====  ===========================================

AWPROT and ARPROT are not present. Address bits [1:0] are ignored, and
every write is a full 32-bit write.

3 Tile operations
=================

3.1 Tile entries
----------------

Each of the 16 tiles has an entry of rows (0 to 16), bytes (0 to 64), base
(0 to 511) and stride (0 to 511). A CONFIG op writes the entry of the tile
that it names. A rows value above 16 is stored as 16, and a bytes value
above 64 is stored as 64. After ``rst_n`` every entry is zero.

Tile row r of a tile maps to pool row ``(base + r * stride) mod 512``. Rows
at or past the tile's rows read as zero and are not written. Bytes at or
past the tile's bytes read as zero and are written as zero, so every write
is a full row.

3.2 Stream ops
--------------

A stream op (LOAD, STORE, OPERAND or RESULT) names a tile and a row count
N from 1 to 16 in ``tile_rows``, and moves tile rows 0 to N-1 in order,
one beat per row on its stream. LOAD and RESULT take N beats from their
stream and write them. STORE and OPERAND give N beats. When an op is
accepted, it copies the tile's entry, and it uses that copy until it
completes, so a later CONFIG changes only later ops.

A stream op with ``tile_rows`` of 0 or above 16, and an op with a reserved
opcode, is accepted and then dropped. It moves no rows, reports no
completion, does not count in ``sts_busy``, and sets ERR_STATUS.OP_ERROR.

A LOAD or RESULT op completes in the cycle in which its last row is
issued (section 4.3). A STORE or OPERAND op completes in the cycle in which
its last row is taken at its port. The op's done pulse and tag are given
in the next cycle. Ops of one stream complete in the order in which they
were accepted.

3.3 Order between ops
---------------------

Ops on one tile are ordered by acceptance when either of them writes (LOAD
or RESULT). Two reading ops on one tile are not ordered.

A later op X follows an earlier op Y that it must be ordered after row by
row, if no CONFIG accepted between them changed the tile's base, stride or
rows, and the tile's own rows do not repeat (no two of its rows 0 to
rows-1 map to one pool row). X may then start while Y is still running,
and X's row r is issued only after Y has issued its row r, or once Y has
issued all its rows. Otherwise X starts only once Y has completed. Row by
row order lets a matrix engine accumulate in place (C += A x B) while it
streams, and lets a tile be read while it is still being loaded or written
back. Rows of a tile repeat exactly when stride is 0 and rows is 2 or
more, stride is a multiple of 256 and rows is 3 or more, a multiple of 128
and rows 5 or more, or a multiple of 64 and rows 9 or more.

Ops on different tiles are never ordered, even where their pool rows
overlap. Overlap includes the rows that an accepted, uncompleted op copied
from an entry that has since been changed. Software that gives pool rows to
another tile must wait for the completion tags of every op that uses them.
Where ops on different tiles do meet on one pool row, the outcome follows
from the cycle in which each row is issued (section 4): a read returns the
newest data of every write issued before it, and a read and a write of one
pool row issued in the same cycle return the old data.

4 Cycle behaviour of the streams
================================

This section defines the cycle at which every row moves. A reference model
that follows it matches the block at every port in every cycle.

4.1 Op input
------------

The op register holds at most one op. ``tile_ready`` is high in cycle t
exactly when the op register is empty in cycle t and the block is out of
reset and initialization (section 6). An op handshake in cycle t loads the
op register at edge t+1.

In a cycle in which the op register holds a CONFIG op, the tile entry is
written at the end of that cycle and the register empties. A dropped op
also leaves in its first cycle. A stream op leaves the op register at the
end of cycle t if it starts in cycle t (the bypass, section 4.2), or else
if its stream's op queue holds fewer than two ops in cycle t. It is then
numbered, copies its tile's entry and records its order dependences, all
in cycle t.

Because the register can be loaded only while empty, ops are accepted at
most every second cycle. An op that waits in the op register for room in
its stream's queue holds back every later op, so the op that a stream's
sink waits for (such as the RESULT op that lets a matrix engine's results
leave) must be issued ahead of any op of that stream that can find its
queue full.

4.2 Op start
------------

Each stream has a row generator, which holds the op whose rows it is
issuing, and an op queue of two. In cycle t the candidate of stream s is
the oldest op of s that has not started: the head of its queue, or the op
in the op register if the queue is empty and that op is of stream s.

The candidate starts in cycle t, and is in the generator from edge t+1, if
both of these hold in cycle t:

* the generator is idle, or issues the last row of its op in cycle t;
* for every op accepted before the candidate that it must follow, and does
  not follow row by row (section 3.3), that op has completed before cycle
  t.

A candidate that follows earlier ops row by row starts without waiting for
them, and its rows then wait as section 4.3 says.

4.3 Row issue
-------------

A generator's op issues its rows 0 to N-1 in order, at most one each
cycle. Row r of an op is a bank row if r is below the rows of its copied
entry, and a zero row otherwise. Its pool row is ``base + r * stride``,
held a cycle ahead.

Row r of an op in the generator is requested in cycle t when its stream
has the resource for it in cycle t:

* LOAD and RESULT need a beat waiting in the stream's input skid
  (section 4.4);
* STORE and OPERAND need a credit (section 4.5);
* a row of an op that follows an earlier op row by row (section 3.3) needs
  that op to have issued its row r in a cycle before t, or all of its
  rows.

A zero row that is requested is issued in the same cycle, without a bank. A
bank row that is requested is issued when its bank grants it in that cycle
(section 4.6). An issued row advances the generator to its next row in the
same cycle. A generator whose op issues its last row in cycle t is idle in
cycle t+1 unless the next candidate starts in cycle t.

4.4 Write streams
-----------------

Each write stream has an input skid, of three beats for LOAD and two for
RESULT. ``ld_ready`` is high in cycle t exactly when the load skid holds
fewer than three beats in cycle t and the block is out of reset and
initialization. A handshake in cycle t adds the beat at edge t+1. A row
issued in cycle t takes the oldest beat at edge t+1. Beats are taken in
order, so the k-th beat after reset belongs to the k-th row of the
stream's ops in acceptance order. A beat may arrive before its op.

A bank row issued in cycle t with its beat is written to its bank as
section 5 says. A zero row's beat is discarded. ``res_ready`` behaves
alike, with a skid of two beats.

4.5 Read streams
----------------

Each read stream has eight credits. A read row needs a free credit in
cycle t, which it takes when it is issued. The credit is returned at the
end of the cycle in which its row is taken at the port. A bank row issued
in cycle t reaches the port at edge t+6, and a zero row too, so rows reach
the port in issue order.

A row that has reached the port is waiting until it is taken. ``st_valid``
is high in every cycle in which a row is waiting, and shows the oldest one
with its poison bit. A handshake in cycle t takes it. ``opnd_valid`` behaves
alike. With the sink always ready and no bank conflict, the first row of an
OPERAND op accepted in cycle 0 is offered in cycle 8, and rows follow on
consecutive cycles.

4.6 Bank arbitration
--------------------

Each bank has a write-holding queue of ``WQ_DEPTH`` entries (two in this
design) and one SRAM port. In every cycle t, for each bank b, with q its
queue occupancy at the start of cycle t:

1. If q equals ``WQ_DEPTH``, the bank grants nothing in cycle t.
2. Otherwise it grants one read, OPERAND before STORE, and one write,
   RESULT before LOAD, among the bank rows requested for it in cycle t.
3. If a read is granted, the SRAM port serves it. Otherwise, if q is not
   zero, the port drains the oldest queued write.
4. The occupancy at the start of cycle t+1 is q plus one for a granted
   write, less one for a drain.

A full bank therefore drains and grants nothing, so reads and writes to one
bank each get at least every other cycle. Revisions B0 and B1 change the
read order of step 2 as section 4.7 says.

4.7 Store priority in revisions B0 and B1
-----------------------------------------

In revisions B0 and B1, a STORE row that has waited a set number of cycles
for its bank takes priority over OPERAND rows on that bank, so that the
store stream cannot be held off for ever. The rule differs between the two
revisions only in that number. Revision A0 does not have this rule. There a
STORE row loses its bank to OPERAND rows in every cycle in which one is
requested for the same bank.

Each bank b holds a wait count w of the STORE stream, which is zero after
``rst_n``. The priority threshold m is 4 in revision B0 and 3 in revision
B1. In every cycle t, with w the count of bank b at the start of cycle t:

1. The STORE stream has priority on bank b in cycle t if w is m or more.
2. With priority, step 2 of section 4.6 grants the read to STORE before
   OPERAND on bank b. Without it, OPERAND goes first as in revision A0.
   Step 1 (a full bank grants nothing), the write grant, the drain and the
   occupancy are unchanged.
3. The count at the start of cycle t+1 is zero if a STORE bank row of bank
   b was granted in cycle t, w plus one if one was requested for bank b in
   cycle t and not granted, and w otherwise.

A cycle counts whatever kept the row from its grant, a full bank or a read
granted to OPERAND. Only a grant clears the count. A STORE zero row uses no
bank and changes no count.

A requested STORE row is requested again in every cycle until it is
granted, on the same bank, because its credit and its row order condition
(section 4.3) stay met until it is issued. A count of m or more at the
start of cycle t therefore means that the waiting STORE row was requested
for bank b and not granted in each of cycles t-m to t-1. It has priority
from cycle m+1 of its wait (the fifth in B0, the fourth in B1) until the
cycle of its grant, both included.

The following table gives the case of the design review, finding R7, in
revision B0. The STORE row is requested for bank 3 from cycle 1, and an
OPERAND row of bank 3 is requested in every cycle. The queue of bank 3 is
empty at the start of cycle 1, and a write to bank 3 is granted in cycles 1
and 2 only.

=====  ==============================  ===========  ==========  ==========
Cycle  Bank 3                          STORE row    q at start  w at start
=====  ==============================  ===========  ==========  ==========
1      OPERAND and a write granted     not granted  0           0
2      OPERAND and a write granted     not granted  1           1
3      full, nothing granted, drain    not granted  2           2
4      OPERAND granted                 not granted  1           3
5      STORE granted, priority         granted      1           4
=====  ==============================  ===========  ==========  ==========

The count is zero at the start of cycle 6. Had a write been granted in
cycle 4 as well, bank 3 would have been full in cycle 5, and the row would
have kept its priority and been granted in cycle 6, with a count of 5 at
the start of that cycle.

The same case in revision B1 is given in the following table. The row has
priority from cycle 4, in which the drain of cycle 3 has left bank 3 below
full, and is granted there, one cycle earlier than in B0.

=====  ==============================  ===========  ==========  ==========
Cycle  Bank 3                          STORE row    q at start  w at start
=====  ==============================  ===========  ==========  ==========
1      OPERAND and a write granted     not granted  0           0
2      OPERAND and a write granted     not granted  1           1
3      full, nothing granted, drain    not granted  2           2
4      STORE granted, priority         granted      1           3
=====  ==============================  ===========  ==========  ==========

The count is zero at the start of cycle 5. Had the write of cycle 2 been
granted in cycle 3 instead, bank 3 would have been full in cycle 4, and
the row would have kept its priority and been granted in cycle 5, with a
count of 4 at the start of that cycle.

A full bank grants nothing, to a STORE row with priority as well, and
drains, so it is never full in two cycles running. A STORE row with
priority is therefore granted in the first or second cycle of its
priority. A STORE bank row first requested in cycle t starts with a count
of zero, has priority from cycle t+m, and is granted in cycle t+m+1 at the
latest. The count never exceeds m+1.

An OPERAND row loses its bank to store priority only in a cycle in which a
STORE row is granted with priority. The STORE count is zero after that
grant, so the next such cycle comes m+1 cycles later at the earliest, and
store priority takes at most one cycle in any m+1 from the OPERAND stream.
In every other cycle in which an OPERAND bank row is not granted, its bank
is full. No two full cycles are adjacent, and two cycles taken by store
priority are m+1 cycles apart at least, which is four or more in both
revisions. Four cycles without a grant would therefore need two cycles
taken by store priority among them. An OPERAND bank row first requested in
cycle t is granted in cycle t+3 at the latest, after a full cycle, a cycle
taken by store priority and a second full cycle, where revision A0 grants
it in cycle t+1 at the latest. The first-row latency of section 4.5
assumes no bank conflict, and a cycle lost to store priority is a bank
conflict.

The bounds of the two revisions are given in the following table, for a
row first requested in cycle t.

=======================================  ============  ============
Bound                                    Revision B0   Revision B1
=======================================  ============  ============
Latest grant of a STORE bank row         t+5           t+4
Largest wait count                       5             4
Latest grant of an OPERAND bank row      t+3           t+3
Cycles taken from OPERAND, at most       1 in 5        1 in 4
=======================================  ============  ============

The STORE stream leaves a bank only through a grant there, which clears
the count, and a STORE op cannot complete while one of its rows waits for
a grant. At most one bank therefore has a count other than zero, that of
the waiting STORE row, and the counts can be held in one counter beside
the row's bank. The row after a grant and the first row of the next op
start from zero on whichever bank they request. ``rst_n`` clears every
count with the rest of the clk domain (section 6.1), and no row is
requested before the first op after initialization. ``aresetn`` does not
change the counts, and while it alone is low the rule runs on unchanged.

Store priority changes only which of two read rows requested for one bank
in one cycle is granted. Which rows are requested, and when each op
starts, still follow sections 4.2 and 4.3, and these rules alone keep the
order between ops of section 3.3:

* STORE and OPERAND ops both read, and two reading ops on one tile are not
  ordered, so a change in the order of their grants breaks no rule.
* A STORE row that follows a LOAD or RESULT op row by row is requested only
  after that op has issued the same row in an earlier cycle. Priority can
  grant it sooner after its request, never before the request.
* A LOAD or RESULT row that follows a STORE op row by row waits in the same
  way for the STORE row, and a STORE row granted sooner only shortens that
  wait.
* An op that follows an earlier op as a whole starts only once that op has
  completed, whatever the grants.

Where ops on different tiles meet on one pool row, the outcome still
follows from the cycle in which each row is issued (sections 3.3 and
5.1). Every requested read row is granted within a bounded number of
cycles, and a row that is not requested waits for a beat, a credit or an
earlier row as in revision A0, for any order of grants. The rule therefore
adds no deadlock.

4.8 Completion and status
-------------------------

``sts_ld_done`` is high in cycle t+1, with the op's tag on ``sts_ld_tag``,
when a LOAD op completes in cycle t. The other three streams behave alike.
``sts_busy`` is high in cycle t when more stream ops (not dropped) were
accepted in cycles before t than done pulses were given in cycles up to
and including t.

``sts_error`` follows ERR_STATUS two cycles behind its events. For an op
dropped after a handshake in cycle h it is high from cycle h+3. For a bank
row issued in cycle g and returned poisoned it is high from cycle g+7, one
cycle after the row first waits at its port. A clear by a register write
lowers it two cycles after the clk side performs the write, which is not
at a fixed cycle of the register port.

5 Data
======

5.1 Writes and reads
--------------------

A write of a bank row stores the beat with bytes at or past the op's
copied bytes set to zero, and its poison bit. A read of a bank row returns
the newest data written to that pool row by a row issued before it, with
bytes at or past the read op's copied bytes set to zero, and the stored
poison bit. A zero row returns zero data and a clear poison bit.

Written data reaches the SRAM from the bank's write-holding queue. A read
whose pool row is held in the queue is answered from the queue, from the
newest entry for that row. The rows are the same either way.

5.2 Error code
--------------

Each 256-bit half of a stored row has a 10-bit SEC-DED code, a Hamming code
with an overall parity bit. The low half covers data bits 0 to 255 and the
poison bit as its data bit 256. The high half covers data bits 256 to 511
as its data bits 0 to 255.

For a half with data bits d[0] to d[k-1] (k = 257 low, 256 high), the code
word has positions 1 upward. Positions that are powers of two (1, 2, 4 to
256) hold Hamming bits h[0] to h[8]. The data bits fill the other
positions in order from position 3. Hamming bit h[i] is the XOR of every
data bit whose position has bit i set. The parity bit is the XOR of every
data and Hamming bit.

The check SRAM word of an entry holds the low half's h[8:0] in [8:0] and its
parity in [9], the high half's h[8:0] in [18:10] and its parity in [19],
and the poison bit in [20].

On a read, each half's syndrome is s = XOR of the positions of its set
bits, with the stored Hamming bits included at their positions, and e = the
XOR of all its bits with the parity bit. The logged syndrome of a half is
``{e, s[8:0]}``. A half is clean when s and e are zero, has a single error
at position s when e is one (position 0 means the parity bit) and s is at
most the half's last position, and is uncorrectable otherwise. A single
error is corrected. An uncorrectable half is returned uncorrected. A zero row is not read and has no syndrome.

5.3 Errors and poison
---------------------

A bank row read from the SRAM with a corrected half, and no uncorrectable
half, adds one to CORRECTED_COUNT. A row with an uncorrectable half, or
whose corrected poison bit is set, is returned with poison set. It adds one
to UNCORRECTABLE_COUNT and is logged (section 7.3). A row answered from the
write-holding queue is never corrected or counted as corrected. Its poison
bit is the one written, and a poisoned row so answered is counted and
logged with zero syndromes.

Poison passes from a LOAD or RESULT beat to every later read of its pool
row, so a row poisoned on the operand stream and written back by the
result stream is returned poisoned by a later STORE.

5.4 Error injection
-------------------

INJECT (section 7.2) arms a one-shot flip of up to two bits of the stored
word. The next bank row written after the arm, by either stream, has the
enabled bits flipped in the word written to the SRAM, and INJECT.ARM
clears. If LOAD and RESULT write in the same cycle, the RESULT row takes
the flips. Bit index 0 to 511 is a data bit, 512 + k for k from 0 to 20 is
check word bit k (532 is the poison bit), and larger indices flip nothing.
A bit named by both A and B is flipped once.
A read answered from the queue before the row drains returns the row as
written, unflipped.

6 Reset and initialization
==========================

6.1 rst_n
---------

``rst_n`` resets every register of the clk domain: ops, rows held in
skids, credits and return paths, queues, tile entries, counters, the error
log and INJECT. It must be held low for at least four ``clk`` cycles.

At the first edge that samples ``rst_n`` low, ``tile_ready``, ``ld_ready``,
``res_ready``, ``st_valid``, ``opnd_valid`` and every status output go low.
Every op, beat and row accepted before the reset is discarded.

Let R be the first edge that samples ``rst_n`` high after a reset. Each bank
then writes zero rows, with valid check bits, to all 64 of its entries, so
that a pool row never written since reset reads as zero without error.
``tile_ready``, ``ld_ready`` and ``res_ready`` stay low until cycle R+72,
and from that cycle follow sections 4.1 and 4.4. Until then no transfer is
accepted on any clk-domain port.

6.2 aresetn
-----------

``aresetn`` resets the AXI4-Lite slave and the aclk side of the register
handshake. It must be held low for at least two ``aclk`` cycles. While it is
low, and for the first ``aclk`` cycle after it, AWREADY, WREADY, ARREADY,
BVALID and RVALID are low. An access accepted before ``aresetn`` is either
performed or not, and is not answered. ``aresetn`` does not change the
streams, the tile entries or any register value.

6.3 One reset alone
-------------------

Each reset is registered into the other domain, and either clears the
state of the register handshake on both sides, so that no access is
invented or repeated.

The slave sees the clk reset from the first ``aclk`` edge after a ``clk``
edge that samples ``rst_n`` low, until the first ``aclk`` edge after a
``clk`` edge that samples it high again. In that time it holds AWREADY,
WREADY and ARREADY low. An accepted access whose result has not come back
from the clk side before the first ``aclk`` edge at which the slave sees
the clk reset is answered once, with SLVERR and read data zero, and its
write may or may not have taken effect before the reset cleared it. The
data of a read answered OKAY whose access overlaps a clk reset is free. A
response already valid is held until it is taken. Only ``aresetn`` clears
an accepted access or a response.

While only ``aresetn`` is low, the streams go on unchanged.

7 Registers
===========

7.1 Access
----------

The slave serves one access at a time. Outside resets, AWREADY is high
while no write address is held, WREADY while no write data is held, and
ARREADY while no read is held, each from its handshake until the response
is taken. A write is performed once both its address and data have been
taken, and a read once its address has been taken. A read and a write
whose address and data have both been taken, held together, are performed
write first, and a read does not wait for the missing half of a write. Every access is answered once, OKAY for a mapped
address and SLVERR for an unmapped one, with read data zero. A write to a
read-only register is answered OKAY and changes nothing. Outside resets,
an access is answered within 12 ``aclk`` cycles of its last handshake.

7.2 Map
-------

The register map is given in the following table. Offsets are in bytes.

========  ====================  ====  ===================================
Offset    Name                  Type  Content
========  ====================  ====  ===================================
0x000     ID                    RO    0x54524601 in revision A0,
                                      0x54524602 in B0, 0x54524603 in
                                      B1, [7:0] revision
0x004     CONFIG                RO    [1:0] WQ_DEPTH
0x010     ERR_STATUS            W1C   [0] UNCORRECTABLE, [1] OVERFLOW,
                                      [2] OP_ERROR
0x014     ERR_LOG               RO    [2:0] bank, [8:3] entry,
                                      [18:9] low syndrome,
                                      [28:19] high syndrome,
                                      [30] uncorrectable half
0x018     CORRECTED_COUNT       RW    rows corrected, a write clears
0x01C     UNCORRECTABLE_COUNT   RW    rows returned poisoned, a write
                                      clears
0x020     INJECT                RW    [9:0] bit A, [10] A enable,
                                      [25:16] bit B, [26] B enable,
                                      [31] ARM
0x040     TILE_0 to TILE_15     RO    [4:0] rows, [11:5] bytes,
                                      [20:12] base, [29:21] stride,
                                      tile n at 0x040 + 4n
0x080     STREAM_STATE          RO    [3:0] generator busy (LOAD, STORE,
                                      OPERAND, RESULT), [11:4] queue
                                      occupancy, two bits a stream in the
                                      same order, [12] op register full
0x0C0     CYCLES                RO    clk cycles since rst_n
0x0C4     LD_ROWS               RO    load rows issued, zero rows
                                      included
0x0C8     ST_ROWS               RO    store beats taken at the port
0x0CC     OPND_ROWS             RO    operand beats taken at the port
0x0D0     RES_ROWS              RO    result rows issued, zero rows
                                      included
0x0D4     BANK_WAITS            RO    bank rows requested and not granted
0x0DC     PERF_CLEAR            WO    a write clears 0x0C0 to 0x0D4
========  ====================  ====  ===================================

Every other address in 0x000 to 0xFFC is unmapped. Bits that the table
does not name read as zero and ignore writes. A read of PERF_CLEAR returns
zero. Counters are 32 bits and wrap. An event in the cycle of a
clear is counted after it. CYCLES is zero in cycle R+1 and counts every
cycle from there. After a clear performed in cycle w, it reads t-w in
cycle t. Events reach the counters, ERR_STATUS and ERR_LOG two
cycles after they occur, so a read performed in the next cycle does not
yet show them.

7.3 Error log
-------------

The first row returned poisoned while ERR_STATUS.UNCORRECTABLE is clear
sets that bit and loads ERR_LOG with its bank, entry, both syndromes, and
a flag for an uncorrectable half (clear when only the poison bit was
set). A further such row while the bit is set sets OVERFLOW and leaves the
log unchanged. If several
banks return such rows in one cycle, the lowest bank is logged and the rest
count as further rows. Writing one to a bit of ERR_STATUS clears it. An
event in the cycle in which the clk side performs the clear sets its bit
after the clear.

INJECT.ARM is set by a write with bit 31 set and cleared when its flips are
used. A write with bit 31 clear disarms it. A write in the cycle in which
the flips are used takes effect over the clear.

A write of which only the address or only the data had been taken when the
slave sees the clk reset is never performed, and is answered with SLVERR
once its other half arrives.
