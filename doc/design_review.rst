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

5 Spare cells, revision ties and revision B1
============================================

The spare cell islands, the revision ties and revision B1 (design plan,
sections 1, 9 and 10) were reviewed by one reviewer who saw only the
requirements, the interface definition and the changed plan, with the
sign-off command's description of its frozen and equivalence checks. Cases
were worked by hand through the reach table, the scan, clock and reset of a
spare flop, the swap of a revision tie and the B1 path from the count's
flops to the grants. The table gives the failing case, its severity, the
fix and the test or run that is to cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - B1 is made by metal alone on B0's routed top, but section 8 still
       builds B0 on release 1.2's A0 (run trf 24's layout, run trf B0 04),
       which has neither islands nor revision ties. On that B0 there is no
       spare OAI21 to take, and the ID bits are folded into the read
       logic, so B1 needs new base cells. The release 1.2 figures (room of
       +120.6 ps, 934 flops in chain 74, 70 cells added, 3% of 2,815) also
       stand in sections 8.3 and 9.2, and the partition that B0 keeps is
       not the release 1.3 partition, which now holds 8 islands.
     - critical
     - A0 is built again from release 1.3 at both levels, with islands and
       ties, and signed off. B0 is made again by its ECO on that layout,
       with ID bits 0 and 1 swapped on their tie pairs. Sections 8.3, 8.4
       and 9.2 give the new runs' figures, and section 10 names that B0
       layout as its start.
     - ``make signoff`` with B0's frozen check against the new A0; a
       listing of the islands and of each ID bit's driver on B0's final
       netlist
   * - S2
     - At 40 um the table leaves 3.6 ps of the loop's room (120.6 less
       117), under B1's own setup budget of +5 ps, and the room is
       overstated. +120.6 ps is A0's room report before B0's logic
       (section 8.3), and B0's read grants arrive 14 and 27 ps later
       (finding B1). Sign-off's 5% late derate turns the added 117 ps into
       122.9 ps. The slope of 6.4 ps/fF holds at a 20 ps input slew, while
       6.4 kOhm into 7.5 fF gives a transition of roughly 70 to 100 ps at
       the spare and at the load. B1 uses an OAI21x1, with series stacks
       on both sides, and a load that takes the priority inverted sees
       OAI21x1 and INVx1 in series where B0 took QN directly. Even from
       the arbiter's own islands at 10 um that is about 70 ps, not 40.
     - major
     - The available figure is the worst slack at SS on B0's final layout
       through the QN pins of ``st_waits``, with sign-off's derate. The
       reach table is derived from the Liberty of the cells used (OAI21x1,
       OA21x2, INVx1, BUFx2) with slews, for one and two gates in series,
       and the pitch is chosen so that the worst case keeps B1's budget.
     - a trial of the B1 ECO on a copy of B0's database with the arbiter's
       island and with the nearest grid island, timed by sign-off at SS;
       B1 sign-off at SS
   * - S3
     - The pitch is set against the arbiter loop alone, yet the grid is
       the only reach for every other path of both levels. One gate at the
       grid's 40 um costs 117 ps, and the register block's worst path
       (``st_taken``, +58 ps) and the partition's paths after the SRAMs
       (+62.0 ps, finding P8) cannot take it. In the register block, an
       island at the centre of each half of its registers gives about
       10 um only on average. In a half of 25 by 12.5 um a corner register
       lies 18.75 um away, past the 15 um that +58 ps allows.
     - major
     - Section 9 gives the reach as a function of slack and, from each
       level's final timing, the share of endpoints below 66 and 117 ps.
       Extra islands go where such paths cluster (register block, arbiter,
       ECC column) with the worst distance bounded, not the mean, and the
       plan says which paths a metal-only fix cannot reach.
     - a script on A0's final layouts that reports, for every endpoint
       under 117 ps at SS, the Manhattan distance from its driver to the
       nearest island
   * - S4
     - Reach is judged against the cells placed after global placement.
       Clock, repair and hold buffers come later, and detailed placement
       moves dont_touch cells with the rest, so an island can be split or
       shifted and a cell can end further than 40 um from every island.
       The plan has no check on the final layout.
     - minor
     - The reach is measured on each level's final layout (largest
       Manhattan distance from a standard cell to the nearest island, and
       each island kept in one run of its row), and islands are added
       where it fails before the base layers are frozen.
     - that measurement on A0's final partition and top, with its figures
       in the integration notes
   * - S5
     - Step 5 routes the changed nets "with every other net in place", but
       the router also moves neighbouring nets and clock trunks, whatever
       their wire type or dont_touch. The frozen ``clock_tree`` item
       compares the tree's cells, places and sinks, not its wires, so a
       moved trunk passes while skew changes, and the +10 ps hold budget at
       FF and the flat hold of the partitions no longer rest on B0's
       figures. With every layer open, every metal and via mask of the top
       is new for a change of two gates.
     - major
     - The changed nets are routed in a session in which every other net
       is held as special wiring, on the lower layers only (M1 to M4, for
       example). B1's frozen table lists the untouched layers (M5 to M7
       and their vias) under ``layers``. Flat timing of B1 runs at SS and
       FF.
     - B1 sign-off with those layers held and ``nets_rerouted`` equal to
       the nets whose pins changed; flat timing of B1 at SS and FF
   * - S6
     - The usual ECO round removes the fillers and fills again, repairs
       antennas with diodes and can run tie repair. Each adds or renames
       cells, which step 6 and ``base_layers`` both reject, so the ECO
       stops with no way forward. The new QN wires end on the small gates
       of an OAI21x1 and are the likeliest nets to break the antenna rule.
     - minor
     - The B1 ECO runs no placement, fill, diode or tie step. An antenna
       fault is fixed by a layer change in the route, and antennas are
       checked before the layout is written.
     - B1 sign-off (antennas, ``base_layers``, ``cells_added`` and
       ``cells_removed`` both 0)
   * - S7
     - Every spare flop is an ungated ``clk`` sink. A fix on the ``aclk``
       side of the register block that needs a register must move a spare
       flop's clock pin to the ``aclk`` tree. That changes the tree's
       sinks, which the frozen ``clock_tree`` check rejects, and puts an
       ``aclk`` flop in a ``clk`` chain, which the scan rules forbid. A
       register of a gated group needs the island's only AO22 and an
       inverter as a hold mux, and its reset takes the only AND2 and a
       branch of ``rst_unit_n`` that the plan does not locate. A change of
       metal avoids the tree only for ungated ``clk`` registers, one an
       island.
     - major
     - Islands among the ``aclk`` registers get a spare flop on the
       ``aclk`` tree, stitched into chain 80. Section 9.4 says how a spare
       flop is taken into use: clock as placed, enable by the AO22 hold
       mux, reset by the AND2 from the nearest ``rst_unit_n`` or
       ``arst_unit_n`` net, and an island inverter where Q is needed.
     - a trial metal change on a copy of A0's database that takes one
       spare flop in each domain as a register with enable and reset,
       followed by the frozen check and the scan shift simulation
   * - S8
     - Scan shift tests only a spare flop's scan path and clock pin. Its D
       is tied low, so a stuck-at-0 on D is never seen, and the spare
       gates, with inputs tied and outputs open, have no observable fault.
       The OAI21 and inverter that B1 takes into use were never tested.
     - minor
     - Section 9.4 claims only the shift path and the clock pin. Fault
       figures class unused spares as untestable, and B1's test patterns
       are made on B1's own netlist.
     - scan shift simulation through every chain on A0 and B1; stuck-at
       fault simulation of B1's netlist with the used spares' faults
       detected
   * - S9
     - With QN the inverse of the count, the OAI21 gives
       ``st_waits[2] | (st_waits[1] & st_waits[0])`` only with B on bit
       2's QN and A1 and A2 on bits 1 and 0. With B on bit 0 it gives
       priority from a count of 1. The plan names no pins, and QN is the
       inverse of the count only if synthesis stored the count itself. The
       inverted loads take two gates in series (OAI21x1 and INVx1).
     - minor
     - Section 10.1 names the pins, and the ECO checks the stored polarity
       of the three flops on B0's netlist before the cell is chosen (an
       AOI21 of the same nets gives the inverted priority if they store
       the inverse). The inverted loads take the island's OA21x2 of the
       same three QN nets, one cell with twice the drive.
     - the register check of step 4; B1's equivalence; bench case of the
       B1 table (interface definition, section 4.7)
   * - S10
     - Section 10.2 repairs timing with spare buffers and inverters, while
       the budget allows 2 spare cells. A spare buffer can only add delay
       or split a load, through a wire to its island. No setup miss on the
       new paths can be repaired, since sizing and Vt swaps change base
       cells.
     - minor
     - The budget gives the number of spare buffers and inverters that
       repair may use, for hold only. A setup miss is met by the choice of
       island and cells (S2, S9), or else B1 stops.
     - B1 sign-off (``cells_resized`` 0, setup at SS, hold at FF)
   * - S11
     - ``trf_revision`` instantiates TIEHIx1 and TIELOx1 in the RTL.
       Sign-off's rtl check reads a signal that nobody drives as 0, so
       without the cells' models every ID bit reads 0 on the RTL side, and
       where neither side has them a wrong tie passes. B0's ECO matches
       nets by function, and every tie net of one value is the same
       function, so bits 0 and 1 can end on any TIEHI or TIELO of the top
       rather than on their own pair, which neither the bench nor
       equivalence can see.
     - minor
     - The RTL file lists of the bench and of sign-off name the cell
       models. B0's and B1's swaps move the loads by the pair's instance
       names, and a short script lists each ID bit's driver on every
       revision's final netlist.
     - bench ``test=registers`` on RTL and final netlist of A0, B0 and B1;
       sign-off rtl and equiv; a mutant with one tie swapped fails
       ``test=registers``
   * - S12
     - Section 1 says that none of the three changes after the first
       freeze alters the function at any port, but the third load beat
       does. With ``ld_valid`` high after reset, ``ld_ready`` now falls at
       R+75 where it fell at R+74 (finding W1).
     - minor
     - Section 1 says that the load skid changed ``ld_ready`` as the
       interface definition, section 4.4, now gives, and that the clock
       gate and the ties change no port.
     - bench ``test=resets`` against the model
   * - S13
     - Section 1 asks for a reason from a report, a review or a failing
       test for every later RTL change, and section 10 gives none for a
       threshold of 3. It also names no model, bench or workload run for
       B1, although finding B3 shows that the model's revision patch can
       leave ID behind, and B1 takes up to one cycle in four from OPERAND
       where B0 takes one in five.
     - minor
     - Section 10 gives the reason and a verification table: the model's
       B1 patch (threshold 3, ID 0x54524603), the bench case of the B1
       table, the bank model at a threshold of 3 and the workload over
       seeds 1 to 30.
     - bench runs on B1's sources and final netlist; Murphi bank model at
       a threshold of 3; ``make workload-seeds`` on B1

The plan was changed for every finding before the layouts were built,
and the covers run so far are given below. Figures come from release
1.5's run (run trf 29), on the partition of run bank 13.

=====  ======================================================================
Id     Answer and cover
=====  ======================================================================
S1     A0 was built again with islands and ties, and B0 made again on it;
       B0's ECO moved the loads of ID bits 0 and 1 by the tie pairs' names
       and left every spare unused (run trf 29).
S2     The pitch is 30 um, from the derated reach table (worst case 96 ps
       against the 120.6 ps room). B1's two spare gates stand in an island
       4.6 um from the count flops and keep +123.1 and +201.8 ps of setup
       in the ECO's own timing (run trf 29).
S3     The plan names the paths that a grid spare cannot reach. The
       islands among the arbiter's, the register block's and the AXI4-Lite
       slave's registers bound the worst distance there at 4.6, 22.4 and
       17.5 um (``make spare-reach``, run trf 29).
S4     ``make spare-reach`` measures the final layouts. The partition
       passes (30.2 um), and the top passes (31.1 um), whose islands
       follow the placement's repair (run trf 29).
S5     B1's ECO compares every net's wires and stops on a changed clock
       net. No clock net and no neighbouring signal net took new wires.
       The changed layers are M1 to M4 and V1 to V3 (run trf 29); in
       release 1.4 one neighbour moved and M5 and V4 changed too (run trf
       28), and in B1's first build, on an earlier layout, three
       neighbours moved (run trf B1 01).
S6     B1's ECO runs no fill, antenna or tie repair and stops on any
       changed cell. Sign-off's frozen check found B1's base layers,
       clock tree, ports, pins, pin order and outline unchanged against
       B0, with no cell added, removed, resized or moved and 10 nets
       rerouted (run trf 29).
S7     The AXI4-Lite slave's two islands hold aclk flops. The plan says how
       a spare flop is taken into use.
S8     The plan and the integration notes say what scan does not test.
S9     The plan names the pins. The ECO proves every register that reads
       bit 2 equal to B1's synthesis with the SAT solver (330 registers).
S10    The plan says that spare buffers mend hold only.
S11    The ECOs move tie loads by the pairs' instance names. The bench's
       register runs read ID on each revision's RTL; sign-off's rtl and
       equiv read the final netlists.
S12    Section 1 names the change of ``ld_ready``.
S13    Section 10 gives the reason. B1's model, bench and workload runs
       are in the verification plan, section 8. The Murphi bank model
       passes at a threshold of 3 with B1's bounds (5 cycles for STORE, 4
       for OPERAND), both bounds reached, and fails with B0's threshold
       under B1's bound (``make -C model/murphi b1``).
=====  ======================================================================
