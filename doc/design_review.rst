.. ==========================================================================
.. design_review.rst    faults found in the plan and their fixes
.. ==========================================================================

=========================
Majorca-TRF design review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, by working concrete cases through it. A
second reading of the plan and the requirements added cases C1 to C4, and
the first measurement of the workload added C5. Every
finding below was accepted and the plan or the interface definition was
changed. The table gives the failing case, its severity, the fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With overlapping tiles, a read hits a queued write, but the queue
       entry drains and is refilled by a later write before the forwarded
       data is selected, so the read returns the later row.
     - blocker
     - The matched entry's row and poison are captured in the SRAM cycle.
       On a hit the SRAM word's syndrome is ignored.
     - Murphi queue model (data property); bench run ``test=overlap``
   * - R2
     - After an odd number of register accesses, one reset alone clears one
       side's toggle, so the clk side invents or repeats an access, which
       can re-arm error injection.
     - blocker
     - Each reset is copied into the other domain and either clears the
       handshake on both sides. The slave holds its readies low while
       either domain is in reset.
     - bench runs ``test=reset_clk`` and ``test=reset_axi``
   * - R3
     - Back-to-back writes to a bank with a full queue drain one entry and
       refill it every cycle, so reads of that bank never win.
     - major
     - A write needs a free entry at the start of the cycle. A full bank
       grants nothing and drains.
     - Murphi queue model (no starvation); bench run ``test=overlap``
       with a bounded-latency assertion
   * - R4
     - An upset of the stored poison bit is neither corrected nor logged,
       and poison is lost when an operand row returns through the result
       stream.
     - major
     - Poison is data bit 256 of the low half's code. ``res_poison`` is
       added and stored like ``ld_poison``.
     - bench run ``test=ecc``
   * - R5
     - A clock tree built to 60 ps at TT reads about 93 ps at SS, while a
       clock-path slew limit must hold at the slow corner.
     - major
     - The SDC limits clock-path slew, the tree is built to it at SS, and
       a project script measures every clock-tree pin at each corner and
       mode.
     - clock slew script on the final layout of each level: the
       partition passes (73.8 ps at SS), the top misses on 20 trunk pins
       of the gated branches (103.7 ps at SS, run trf 11, open)
   * - R6
     - A 10 um column between the facing SRAMs cannot hold the ECC trees
       (970 um2 needed, 406 available) or the 512 read nets.
     - major
     - The ECC column is about 40 um wide, with the check SRAM at its far
       end. The crossing of the nearer SRAM is derived in the plan.
     - partition placement and congestion map, recorded in runs/
   * - R7
     - A store that loses to operand reads, then to a full queue, had its
       B0 loss count cleared by the cycle in which no read was granted.
     - minor
     - The count rises in every cycle in which the store requests and is
       not granted, and clears only on a grant.
     - bench run ``test=b0`` (R7 case) on the B0 RTL against the B0
       model, and the Murphi fault ``fault_b0_losses_only``
   * - R8
     - A CONFIG accepted behind a queued op on the same tile changed that
       op's rows or base, depending on unrelated traffic.
     - minor
     - An op copies the tile entry when it leaves the op register.
     - bench run ``test=ordering``
   * - R9
     - A registered 2:1 write select per partition stored each row a
       second time, about 8,200 cells the budget left out.
     - minor
     - The select is unregistered and the partition's input register
       captures it.
     - first synthesis count of each level, in runs/
   * - R10
     - An M7 supply strap wider than the minimum blocks five tracks and
       always covers a reserved one.
     - minor
     - Every top-level M7 wire, supply and clock included, has the minimum
       width and lies on a free track.
     - M7 reservation check on the routed top (2,545 reserved tracks,
       43,998 M7 wires) and sign-off's static drop of the top (0.45%),
       run trf 11
   * - C1
     - An in-place accumulate (OPERAND T0 then RESULT T0, 16 rows each)
       deadlocks with a streaming engine, since RESULT waits for the whole
       OPERAND op and the skid and credits hold only 15 rows.
     - major
     - A RESULT op behind an OPERAND op with the same copied base, stride
       and rows on a tile whose rows do not repeat may start at once. Its
       row r is issued only after the OPERAND op has issued row r.
     - Murphi interlock model (deadlock, chase order); bench run
       ``test=ordering``
   * - C2
     - A reset of clk alone while a register read is under way clears the
       request, so the master never receives RVALID.
     - major
     - Only ``aresetn`` clears an accepted access or a response. An access
       cut by the clk reset is answered once with SLVERR, and a valid
       response is held until taken.
     - bench run ``test=reset_clk``
   * - C3
     - Pool rows reused after a CONFIG while an earlier STORE still uses
       its copied entry are overwritten by a LOAD on another tile, though
       the configured tiles never overlap.
     - minor
     - Overlap includes the rows copied by every accepted, uncompleted op,
       and software must wait for their completion tags before reusing the
       rows. No hardware change.
     - bench run ``test=ordering`` (outcome follows the issue order)
   * - C4
     - A context save reads rows never written since power-up, and about
       97% of them return poison and log an error with no memory fault.
     - major
     - After each ``rst_n`` every partition writes zero rows with valid
       check bits to all 64 entries, and the tile and write ports stay
       closed until cycle R+72.
     - bench run ``test=ordering`` (read of unwritten rows)
   * - C5
     - The dot-product workload (verification document, section 4) moved
       3.306 rows a cycle against 3.4. Its store and operand generators
       stood idle in about 200 of 1,355 measured cycles, each waiting for
       the whole LOAD or RESULT op that filled its tile to complete.
     - major
     - Every ordered pair of ops on one tile, not only RESULT behind
       OPERAND, follows row by row when no CONFIG between them changed the
       tile's base, stride or rows and the tile's rows do not repeat. The
       workload then moves 3.403 rows a cycle at a queue depth of two.
     - bench runs ``test=workload`` and ``test=order``; Murphi tile model
       (row order for every pair, deadlock with three streaming pairs)

2 Revision B0
=============

The B0 change was reviewed against the requirements, the interface
definition (sections 3, 4.6, 4.7, 6 and 7.2), the plan (pipeline, reset
distribution and budgets), the A0 arbiter and control unit, the B0 patch
of the reference model, the B0 configurations of the bank model (model
check document, section 2.5) and the room report of the checks document
(section 8). Cases were worked cycle by cycle through the loop timing, the
full-bank rule with full cycles inside the losing run and at the start of
priority, row by row order between STORE, LOAD, RESULT and OPERAND ops on
one tile, the dot-product workload, each reset alone and both together
up to cycle R+72, and an op that ends on an error.

The rules of section 4.7 held in every case worked, apart from the
example of finding B2. The wait bounds (a STORE bank row granted by cycle
t+5, an OPERAND bank row by cycle t+3), the count limit of 5 and the share
of at most one cycle in five taken from the OPERAND stream were confirmed
by hand. The B0 runs of the bank model gave again the state counts of the
model check document, and caught its three B0 faults. The interface has no op that ends on an error. A
dropped op never reaches a generator and so never touches the count, and
a poisoned row is issued and completed like any other. ``rst_n`` clears
the count with the units, no row is requested before cycle R+74, and
``aresetn`` does not reach the arbiter.

For the loop timing and the workload, a copy of the A0 sources was taken
with the B0 patch of the reference model and with an arbiter built as
finding B1 proposes. It matched the model in every bench run and in the
workload at seeds 1 to 30. Each finding below gives its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - Section 4.7 words the count as one per bank. Eight counts take 24
       flops against the 8 of the room report, and a standalone synthesis
       of the arbiter at SS gives 288 gates and 48 flops against A0's 186
       and 24. A term from the STORE request into the OPERAND grant also
       puts the store's credit and row order logic in front of the
       OPERAND issue fan-out, which ends A0's worst loop path (+133.6 ps
       in run trf 11).
     - minor
     - One 3-bit count for the STORE generator's current row, with no
       bank register, since the generator's own ``bank_select`` names the
       bank. Bit 2 is the priority (the count never exceeds 5), so there
       is no compare. The grant only selects between clear, the increment
       formed from the register, and hold. A count of 4 or more implies
       a STORE request, so the OPERAND grant is blocked by priority and
       a shared bank alone. Both read grants gain one input. The copy so
       built has 198 gates and 27 flops, and its read grants arrive 14 and
       27 ps later at SS without wires.
     - synthesis count of the B0 arbiter; the room report on the A0
       layout that signs off, with the count's flops as loop registers;
       bench assertion that priority comes with a STORE request
   * - B2
     - The R7 table of section 4.7 gave no write traffic. With RESULT
       writing bank 3 whenever it can, as in the model check document,
       section 6.12, the bank is full again in cycle 5 and the STORE row
       is granted in cycle 6, not 5.
     - minor
     - The table gives the occupancy at the start of each cycle, with
       writes granted in cycles 1 and 2 only (edited in section 4.7).
     - B0 bench case of finding R7 against the B0 model
   * - B3
     - The B0 patch of the reference model leaves ID at 0x54524601, while
       the B0 bench and the register map expect 0x54524602. Every B0 run
       that reads ID exactly (``test=streams``, ``test=resets``,
       ``test=registers``, ``test=handshake``) then fails against the
       model.
     - minor
     - The model's B0 patch sets ID to 0x54524602.
     - bench runs ``test=registers`` and ``test=resets`` on the B0 sources
   * - B4
     - The dot-product workload meets 3.4 at seed 1 with room for one
       more cycle in its window of 1,317 (two more give 3.398). Seeds 1
       to 30 give 3.318 to 3.428 in A0, 11 of them at 3.4 or more. The
       STORE count reaches 4 in 34 places over these runs, 0 to 3 times a
       run, each where a thread-1 OPERAND op chases its LOAD on one pair
       of banks, so that the STORE row's bank is full and read by OPERAND
       in turn. At seed 1 this happens once, before the window, and B0
       gives 3.403.
     - major
     - No change in B0, which stays within 0.001 of A0 at every seed. The
       plan judges the target on the mean over seeds 1 to 30 (design
       plan, section 7): 3.388 in A0 and B0, a miss that stays open.
     - bench run ``test=workload`` at seeds 1 to 30 on A0 and B0
   * - B5
     - The plan does not describe B0. The count, its reset, its flops in
       the scan chains and its share of the 150 gates stand only in the
       checks document and the integration notes.
     - minor
     - A B0 section in the plan's microarchitecture and budgets, with the
       structure of finding B1.
     - review of the plan before the B0 RTL patch
   * - B6
     - Section 4.7 inferred freedom from deadlock from bounded grants
       alone, while rows that wait for a beat, a credit or an earlier row
       are never requested.
     - minor
     - The text adds that such rows wait as in A0 for any order of grants
       (edited in section 4.7). The tile model takes every grant as a free
       choice.
     - Murphi tile model; B0 bank model (both wait bounds)

3 Workload changes
==================

Two changes of A0 aimed at the workload target were reviewed, each by a
reviewer who saw only the requirements, the plan and the interface
definition with that change written in, and who worked cases through them
by hand. The first, a load skid of three beats (design plan, section 7.1),
was taken into A0. The second, the write granted to LOAD before RESULT, was
not taken, because the bench's case for finding R1 no longer arises under
it (run bench 02). The tables give the findings with their fixes.

3.1 Load skid of three beats
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - The plan still froze A0 at commit 4666eff and built B0 on the
       layout of runs trf 18 and 19, which has two load beats. After
       ``rst_n``, with ``ld_valid`` held high and no op, the interface
       definition takes beats at R+72, R+73 and R+74 and lowers
       ``ld_ready`` at R+75, while that layout lowers it at R+74. B0's
       chain lengths, move budget and loop room came from the old top.
     - major
     - A0's RTL freeze moves to commit 8d61217 with the workload verdict
       as its reason (design plan, section 1). A0's top is rebuilt by the
       flow and signed off, and B0 is made again by its ECO on the new
       layout, with its figures measured again (section 8).
     - sign-off of A0 and B0 with ``--record``; ``make signoff`` from a
       clean checkout; ``make workload-seeds``
   * - W2
     - The third entry's cells were not counted against the top's size,
       and its clock gate is copied beside each group of its registers,
       not placed once.
     - minor
     - Synthesis gives 42,949 cells (1,114 more), within sign-off's bar
       of 51,000, and the layout holds 53 copies of the new gate
       (design plan, section 7.1).
     - sign-off ``size`` check; top floorplan check
   * - W3
     - The queue depth was still argued from single two-beat runs at
       seed 1, while the target is judged on the mean over seeds 1 to 30.
     - minor
     - With three load beats the means over seeds 1 to 30 are 3.018,
       3.439 and 3.466 at depths 1, 2 and 3, and the depth stays two for
       its cost (design plan, section 7).
     - ``make workload-seeds`` with ``TRF_WQ_DEPTH`` 1 and 3 (run bench
       02)
   * - W4
     - ``ld_ready`` was given as high "when" the skid has room, and
       section 6.1 let the readies "rise" from R+72, so a design that
       first raised ``ld_ready`` at R+73 met both sentences.
     - minor
     - Section 4.4 says "exactly when", and section 6.1 says that the
       readies follow sections 4.1 and 4.4 from R+72.
     - bench comparison with the model at every port in every cycle,
       ``test=resets``

3.2 Write granted to LOAD before RESULT
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - As in W1, the plan named no revision or layout that carries the
       change.
     - major
     - None needed, since the change was not taken. Had it been, A0's
       freeze would have moved as for W1.
     - none
   * - L2
     - Tiles 0 and 1 of 16 rows with stride 8 and bases 0 and 128 put
       every row on bank 0. With LOAD ops on tile 1 requesting bank 0 in
       every cycle, RESULT row 0 of tile 0 is never granted while they
       last, and a STORE op that follows it row by row is never
       requested, so B0's store priority never acts for it.
     - major
     - The change was not taken. The same unbounded wait holds in A0 for
       a LOAD row behind RESULT rows, and the interface definition
       (section 4.6) bounds neither write stream.
     - none
   * - L3
     - Section 7 still gave the RESULT-first figures beside the new ones.
     - minor
     - None needed, since the change was not taken.
     - none

4 Power and cell recovery
=========================

Two changes of release 1.2 alter budgets across the partition's boundary:
the write request's minimum input delay of 15 ps in place of 0 ps (the
partition's flow document, section 2.2) and the clock gate of the
partition's SRAMs (design plan, sections 1 and 4). One reviewer, who saw
only the requirements and the changed plan, worked cases through both by
hand. The first draft applied 15 ps to every request and to the reset
copy; finding P1 split it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The read request and the reset copy come from one register of the
       top for each bank, which may stand beside the pin on a tap that
       is 12 ps early, so they can reach the partition well under 15 ps
       after its mean register arrival.
     - major
     - Only ``req_wr_*`` takes the 15 ps minimum. ``req_rd_*`` and
       ``rst_n`` keep 0 ps.
     - sign-off of the partition with the split budgets; flat timing
       at FF
   * - P2
     - The 20.5 ps of the first draft was measured on release 1.1's top,
       which the new partition makes out of date, and B0 was still
       planned on the old layout.
     - major
     - The top is rebuilt on the new partition's views and B0 is made
       again by its ECO on the new top. The minimum is measured again on
       the new top (run trf 24).
     - runs trf 24 and trf B0 04; flat timing of A0 and B0
   * - P3
     - The figure did not say whether derates, uncertainty and pessimism
       removal were in it, and the 5% early derate alone is about 6 ps.
     - major
     - The figure is the earliest arrival with sign-off's early derate,
       without uncertainty or pessimism removal, less the partition's
       mean register arrival at FF: 29.3 ps for the write request in
       release 1.1's top. 15 ps leaves 14.3 ps of it.
     - run trf 23, partition pins at FF
   * - P4
     - A partition sign-off alone shows hold only against its assumed
       minimum, and the plan did not say where the top's side is checked.
     - major
     - The partition's FF view carries hold arcs on its inputs, so the
       top's flow and sign-off see the minimum. Flat timing of both
       levels at SS and FF runs for A0 and B0 in ``make signoff``.
     - flat timing of A0 and B0; sign-off of the top
   * - P5
     - ``rst_n`` gained the minimum with no basis and no benefit.
     - minor
     - As P1.
     - as P1
   * - P6
     - The views hand the minimum on to any user of the partition without
       saying so.
     - minor
     - The integration notes give the minimum with the views.
     - integration notes, section 2.1
   * - P7
     - A partition RTL change after A0's freeze, with no revision named,
       would break B0's rule that partitions stay untouched.
     - critical
     - The gate is a late change of A0, with the power trace as its
       reason and the freeze moved in the plan (section 1). B0 is made
       again on the new A0 and leaves the partition untouched.
     - sign-off of B0 with its frozen check; the locked bench on the new
       RTL
   * - P8
     - A gate with its own branch could clock the SRAMs 30 to 50 ps after
       the registers, costing setup after the SRAMs and hold at their
       inputs.
     - major
     - The tree builder hangs the gate on a leaf of the ungated tree. At
       SS the SRAMs are clocked within 0.6 ps of the registers' mean
       arrival (run bank 11), setup after the SRAMs keeps +62.0 ps and
       their inputs take 237 hold buffers.
     - sign-off of the partition at SS and FF; clock slew check
   * - P9
     - The gate's enable must be set up at the gate's own clock pin,
       which is earlier than the SRAMs'.
     - minor
     - The enable is the SRAM enable net itself, from registers of cycle
       g+2, and sign-off times the gate's setup and hold.
     - sign-off slack check, clock gating
   * - P10
     - An enable built from the read and drain valids alone would drop
       the 64 writes of initialization.
     - minor
     - The enable is exactly the SRAMs' chip enable, which includes the
       initialization writes.
     - the locked bench (test=resets stores the pool after each reset
       and expects no error flags)
