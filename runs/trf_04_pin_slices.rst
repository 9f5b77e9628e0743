.. ==========================================================================
.. trf_04_pin_slices.rst    west and east pins spread over the passages
.. ==========================================================================

==================================
Run trf 04: pins sliced by passage
==================================

A global route of the placed top from trf 03, in a separate session on
M2 to M7 with a layer adjustment of 0.2, overflowed on 155,825 gcell
edges, 253,041 tracks in all, almost all horizontal::

    M2   resource 2187580   usage 31.17%   overflow 83726
    M4   resource 2056534   usage 42.63%   overflow 84014
    M6   resource 1396389   usage 40.44%   overflow 76212

Binned by place, the horizontal overflow lay in the middle channel alone,
between y = 168 and 181 um, on both sides (41,000 west, 42,000 east by
the congestion report's counts). The pin placer had put the load and store
pins, and the operand and result pins, level with the spine's centre,
where their registers sit, so about 1,030 nets a side crossed one 12 um
channel.

The pin sides are now set after macro placement. Each west and east edge
is cut at the middle of every partition, and each of the five slices gets
a share of the pins in proportion to its length, so every passage carries
about a quarter of the nets.

=======================  ==============  ==============
Figure                   before          after
=======================  ==============  ==============
setup WNS (SS)           -5.3 ps         +11.5 ps
setup TNS (SS)           -6.1 ps         0 ps
hold WNS (FF)            +6.4 ps         +8.5 ps
global route overflow    253,041         1,244
M2, M4, M6 overflow      83,726,         401, 489, 289
                         84,014, 76,212
=======================  ==============  ==============

The rest of the overflow is still at the middle channel, where the
spine's own horizontal wiring meets the pins. The global route is a check
outside the flow, the partitions are the stand-in abstract with the
budget model of trf 03, and the figures are estimates.
