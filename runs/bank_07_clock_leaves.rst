.. ==========================================================================
.. bank_07_clock_leaves.rst  leaf clusters of the clock tree
.. ==========================================================================

=======================================
Run bank 07: clock leaves held to 20 um
=======================================

At WQ_DEPTH 2 the extracted final layout read a register clock pin slew
of 94.6 ps at SS, over the SDC's clock path limit of 85 ps, where the tree
step had reported 65.2 ps on placement wires. With the tree aimed at 60 ps
(``-max_slew 60``) the routed slew rose to 198.8 ps. The pin sat on a leaf
net whose 34 flops lay mostly at x = 110 to 121 um, with four at x = 70
um in the ECC column::

    net clknet_leaf_1__03809_
     Wire capacitance: 35.59
     clkbuf_leaf_1__03809_/Y  (BUFx10_ASAP7_75t_R)  (110, 1)
     check_data[280]$_DFF_P_/CLK                     (71, 8)
     34    50.8   85.1   80.4  229.4 ^ clkbuf_leaf_1__03809_/Y
                 198.8   61.8  291.2 ^ check_data[280]$_DFF_P_/CLK

The builder fills a leaf up to 64 pins, with no bound on its span, and the
routed 40 um branch took the slew. The tree now aims at 60 ps with leaf
clusters of at most 30 pins and 20 um across.

==========================  ==========  ==========  ==========
Figure at WQ_DEPTH 2        stock       60 ps aim   60 ps, 20 um
==========================  ==========  ==========  ==========
register clock slew, SS     94.6 ps     198.8 ps    65.2 ps
setup WNS at SS             +26.6 ps    +4.6 ps     +37.6 ps
hold WNS at FF              +9.4 ps     +7.8 ps     +6.4 ps
==========================  ==========  ==========  ==========

The first two columns are on the 153.36 x 76.68 um core and the third on
the 149.58 x 74.79 um core of run bank 08. Slews are the flow's own report
on the extracted layout.
