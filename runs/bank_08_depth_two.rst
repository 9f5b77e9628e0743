.. ==========================================================================
.. bank_08_depth_two.rst    core for the queue depth of two
.. ==========================================================================

================================
Run bank 08: core for WQ_DEPTH 2
================================

``rtl/trf_defines.vh`` went back to the planned depth of two. On the core
sized for a depth of three (153.36 x 76.68 um) the routed utilization fell
to 49.5% (2,643 um2 of cells), near the floor of the check's window. The
core was sized again from the routed area at depth two,
(3,174 + 2,639) / 0.52 = 11,179 um2, as 277 rows by 2,770 sites, 149.58 x
74.79 um.

==========================  ==================  ==================
Figure at WQ_DEPTH 2        153.36 x 76.68 um   149.58 x 74.79 um
==========================  ==================  ==================
utilization, routed         49.5%               52.0%
utilization, placed         47.4%               49.8%
setup WNS at SS             +26.6 ps            +37.6 ps
hold WNS at FF              +9.4 ps             +6.4 ps
route violations            0                   0
static drop (flow), VDD     1.21%               0.98%
static drop (flow), VSS     1.39%               0.92%
==========================  ==================  ==================

The tree settings of run bank 07 changed in the same run, so the timing
figures of the two columns differ by both. The flow's drop estimate moves
by some tenths of a point with the placement alone.
