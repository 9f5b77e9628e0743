.. ==========================================================================
.. trf_07_row_order.rst     top placed after the row-order change
.. ==========================================================================

==============================================
Run trf 07: top placed after the row order RTL
==============================================

The control unit was changed for row by row order between ops on one tile
(design review case C5), and the write-queue depth went from three to two.
The partition was laid out again at depth two and its views written, and
the top was synthesized and placed against them with ``make
trf-place-timing trf-check-floorplan trf-picture`` at four threads.

Synthesis reported::

    [FLOW-040] 42063 cells, 14537 of them registers, area 52850.4; the clock
    of 1000 ps is met with 3 ps to spare

The floorplan check passed::

    check_top_floorplan: die 488.484 x 351.540 um (1.39:1), spine 164.970 um
    check_top_floorplan: 2545 reserved M7 tracks and 181 M7 wires checked
    check_top_floorplan: 14537 flops in 17 chains of 103 to 903

The control unit grew by about 2,900 cells for the per-stream row order
trackers. Placed timing is at SS with 5% OCV, ideal clocks and estimated
wires, against the partition's SS and FF views.

=====================  ===================  ===================
Figure                 Run trf 06           Run trf 07
=====================  ===================  ===================
synthesized cells      39,318               42,063
setup WNS at SS        +32.9 ps             +27.9 ps
setup TNS at SS        0                    0
hold WNS at FF         +10.3 ps             +2.7 ps
=====================  ===================  ===================

The clock tree, hold repair with propagated clocks, routing and extraction
were not run.
