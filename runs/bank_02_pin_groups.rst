.. ==========================================================================
.. bank_02_pin_groups.rst   pin bands on the spine edge
.. ==========================================================================

====================================
Run bank 02: pin groups on one layer
====================================

With the core at 148.5 x 74.25 um, pin placement stopped, because a group
of 128 pins in the north band (42.79 to 76.41 um) did not fit on one layer
(tools/logs/bank_02_pin_groups.txt). The placer keeps each ordered group on
one layer. The north band of 33.6 um held two groups of 128 on M4 (12.3 um
each at two tracks) but only one on M6 (16.4 um each), so the fourth group
had no room. A band of 512 pins in one group had failed the same way on the
larger first die.

The data groups are now 64 pins, and the bands take 45%, 10% and 45% of
the edge. A 34.4 um band holds five groups on M4 and four on M6, for the
eight that it needs. The middle band of 7.6 um holds 138 places for its
100 pins.

==================  =============  =============
Figure              Before         After
==================  =============  =============
group size          128 pins       64 pins
data band           33.6 um        34.4 um
pins placed         none           1,124
==================  =============  =============
