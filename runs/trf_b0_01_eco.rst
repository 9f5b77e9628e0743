.. ==========================================================================
.. trf_b0_01_eco.rst      B0's ECO on A0's routed top and its sign-off
.. ==========================================================================

=============================================
Run trf B0 01: ECO on A0 and its sign-off
=============================================

B0's sources (``make b0-sources``) were synthesized with A0's script and
settings, and ``make trf-b0-eco trf-b0-final`` made the ECO on the final
routed top of run trf 19 (run trf 18's layout). Nets were compared by
function with A0's database and every equality used was proved, so only
changed functions were replaced: two grant nets, two ID bits and the
cones of the three new count flops.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
cells added                     65 (31 arbiter, 31 read data, 3 SDFHx1)
cells removed                   28, left without a load
cells moved or resized          0, against a goal of 2,815 (3%)
nets routed again               240
new flops                       on the arbiter's clock leaf, in scan chain
                                75 (902 flops)
scan shift check                pass: 81 chains, 40,732 flops
arbiter alone, synthesized      188 to 204 cells (+13 gates, +3 flops)
==============================  ==========================================

A whole ``signoff run signoff/trf_b0.toml`` was then made, without
``--record``. Every check passed but ``record``, which had no recorded row
for B0 yet::

    PASS  frozen       4 of 4 items passed, 418 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trf_b0: run once with --record, and commit it
    SIGNOFF FAIL trf_b0 (not signed off): 30 passed; failed: record

Its figures: setup +16.3 ps at SS, hold +13.5 ps at FF, port register
skew 28.0 ps, static drop 0.45%, 219.5 mW, workload 3.403 rows a cycle,
equivalence with B0's synthesized netlist proved. B0 is not signed off
until a run with ``--record`` passes. The project's own checks other than
scan shift (flat timing, clock slew, SLVT share, floorplan rules) were not
run on B0, and its hand-off views were not written.
