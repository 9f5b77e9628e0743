.. ==========================================================================
.. bench_01_workload.rst    workload throughput and row by row order
.. ==========================================================================

===============================================
Run bench 01: workload throughput and row order
===============================================

The first full bench run, on the RTL with whole-op order between ops on
one tile (RESULT behind OPERAND aside), gave::

    FIGURE row_moves_per_cycle 3.306

against the specification's 3.4, at a write-queue depth of three. A
monitor bound to the control unit in a scratch build, not committed,
sorted the 1,355 cycles of the measurement window for each stream. The
store and operand generators were idle with an op waiting in 92 and 109
cycles, held by the interlock until the LOAD or RESULT op that filled
their tile completed, and the result stream lacked beats in 296 cycles
because the engine model waited for those operand rows. A trial with op
queues of four in place of two left the figure at 3.307 and moved the
waiting cycles from empty queues to the interlock, so the queues were not
the cause.

Every ordered pair of ops on a tile whose entry is unchanged and whose
rows do not repeat now follows row by row (interface definition, section
3.3, and design review case C5). The RTL and the reference model were
changed from the same text, and every bench run passes against the model.

=================  ==========  ==========  ==========  =============
Order              Depth 1     Depth 2     Depth 3     Target
=================  ==========  ==========  ==========  =============
whole op           2.989       3.366       3.306       3.4 (3.2 at 1)
row by row         2.861       3.403       3.398       3.4 (3.2 at 1)
=================  ==========  ==========  ==========  =============

The write-queue depth was set to three at the first synthesis, because the
partition's cell count came nearest the 19,000-cell estimate there (11,120,
11,647 and 12,658 cells at depths 1, 2 and 3, all under it). With row by
row order the workload meets 3.4 only at depth two, so the depth is two.
At depth one the figure misses the 3.2 that the specification gives for
that depth. The figures come from the bench's ``test=workload`` run in
Verilator, built with ``-DTRF_WQ_DEPTH`` for depths other than two, at
commit b6e965c.
