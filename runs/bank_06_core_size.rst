.. ==========================================================================
.. bank_06_core_size.rst    core sized from the routed cell area
.. ==========================================================================

=========================================
Run bank 06: core sized from routed area
=========================================

The first routed layout had a core of 148.5 x 74.25 um, sized from the
placed cell area with 3% added for the tree and hold repair. The floorplan
check on the final DEF read::

    check_floorplan: core 148.50 x 74.25 um, cells 2948 um2, macros 3174 um2, utilization 55.5%
    check_floorplan: FAIL utilization 55.5% is outside 49.0-55.0%

Repair after global routing and the tree added 10.8% to the placed 2,661
um2, most of it in 4,013 timing repair buffers (341 um2). The core was
sized again from the routed area, (3,174 + 2,948) / 0.52 = 11,773 um2,
and set to 284 rows by 2,840 sites, 153.36 x 76.68 um, which is the plan's
first estimate of 153 x 76.5 um.

=====================  ==================  ==================
Figure                 148.5 x 74.25 um    153.36 x 76.68 um
=====================  ==================  ==================
utilization, routed    55.5%               51.8%
utilization, placed    52.9%               49.7%
setup WNS at SS        +45.6 ps            +53.3 ps
hold WNS at FF         +8.3 ps             +7.7 ps
route violations       0                   0
=====================  ==================  ==================

Timing is from the extracted final layout. The first layout's scan outputs
had no port buffer. Both layouts used the 2.7 um strap pitch.
