.. ==========================================================================
.. bank_05_power_grid.rst   strap pitch and static drop
.. ==========================================================================

=====================================
Run bank 05: strap pitch for the drop
=====================================

The first routed layout had M5 and M6 straps at a 5.4 um pitch. The final
report of the flow (SS, 18.0 mW, fed at the M6 pins) read::

    Net              : VDD
    Worstcase IR drop: 1.16e-02 V
    Percentage drop  : 1.84 %

against the partition's share of 1.0% a rail. The worst node was the check
SRAM itself (0.6184 V), whose 5.51 um width met a single M5 strap of each
net, and next the ECC column just north of it.

With M5 at 2.7 um the drop fell to 1.01% and 1.19%. With M6 at 2.7 um as
well it fell to 0.98% and 1.08%, with the worst node still over the ECC
column at (58.4, 34.0) um. Each M2 rail reaches M5 through a single stack
of cuts, which holds most of what is left.

=================  ========  ========  ========
Figure             5.4/5.4   2.7/5.4   2.7/2.7
=================  ========  ========  ========
VDD drop           1.84%     1.01%     0.98%
VSS drop           1.69%     1.19%     1.08%
setup WNS at SS    --        +47.7     +28.9
route violations   0         0         0
=================  ========  ========  ========

These figures are the flow's own analysis at its default activity. On the
final core of run bank 06 the same analysis reads 0.91% and 0.85%, and
sign-off's drop, at the workload's power (20.8 mW) and with its own
resistances, reads 0.55%.
