.. ==========================================================================
.. trf_26_spares.rst       A0's top with spare islands and revision ties
.. ==========================================================================

==========================================================
Run trf 26: A0's top with spare islands and revision ties
==========================================================

A0's top was rebuilt from synthesis with the revision-tie wrapper of the
ID register and the spare islands of the design plan, section 9, on the
partition of run bank 12, by ``make trf-final`` on 8 threads, and signed
off with ``signoff run signoff/trf.toml --record``. Five layouts were
built. Each differs from the last in how the reach islands are placed or
in what the routed repair stage does, and each was judged by sign-off.

=====  ============================  =====================  ========  =======  =========  ========
Build  Reach islands                 Routed repair stage    Setup SS  Hold FF  Port skew  Reach
=====  ============================  =====================  ========  =======  =========  ========
a      at placed cells, 124 islands  as release 1.2         +14.7 ps  +17.3    stopped    90 um
b      2 um lattice, 150 islands     as release 1.2         -1.7 ps   +14.2    51.6 ps    30.2 um
c      2 um lattice, 150 islands     34 head gate clones    +2.8 ps   +14.2    56.9 ps    30.2 um
                                     delayed, 8 leaf
                                     buffers taken out
d      at placed cells, 128 islands  port registers moved   +4.1 ps   --       stopped    69.4 um
                                     (none needed)
e      at placed cells, 128 islands  as d, and 37 cells on  +2.2 ps   +11.3    32.0 ps    69.4 um
                                     st_ready paths SLVT
=====  ============================  =====================  ========  =======  =========  ========

Build a stood on an earlier partition, whose hold at FF read +5.3 ps
before the routed hold repair of run bank 12, and its sign-off was
stopped after timing because its reach check failed: 1,150 repair buffers
in the channels lay up to 90 um from an island. Builds b to e stand on
the partition of run bank 12. The sign-off of build d was stopped after
timing, when build e was made from it.

Every build's worst setup path runs from ``st_ready`` to the store
return's head registers or the status busy flag: 200 um of port wire
with four repeaters and about 330 ps of logic, against the 500 ps budget
from the reference register. The flow's own extraction read these paths
4 to 7 ps above sign-off. In build c the delay cells ahead of the early
head gate clones made the hold repair put hold buffers on the same D
pins, and taking out the leaf buffers of late gate clones in the east
channel loaded the channel tap, so that four other result port registers
came in later (56.9 ps at SS against the 50 ps limit). Build d moves a
port register more than 40 ps after the port mean at FF to another
clone of its own gate, and found none to move. In build e the SLVT twins
of the cells on the st_ready paths under 12 ps read +9.4 ps in the flow
and +2.2 ps in sign-off, 1.9 ps under build d.

1 Layout of build e
===================

The figures of sign-off are given below with those of release 1.2 (run
trf 24).

=================================  ==================  ==================
Figure                             Run trf 24          Run trf 26 (e)
=================================  ==================  ==================
spare islands, cells, flops        --                  128, 2,688, 128
revision ties                      --                  16
logic cells of all levels          213,243             211,758
setup at SS                        +14.6 ps            +2.2 ps
hold at FF                         +13.4 ps            +11.3 ps
power at SS on the workload        181.7 mW            185.6 mW
port register skew                 18.5 ps             32.0 ps
IR drop, top share                 0.36%               0.62%
SLVT share, top and all levels     3.3%, 3.7%          3.8%, 6.7%
scan chains, longest               931                 939
=================================  ==================  ==================

The last sign-off of build e passed every check::

    SIGNOFF PASS trf: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

An earlier sign-off of the same layout failed only ``levels``, because the
partition's GDS had been written again, unchanged in its shapes, after
the partition's own sign-off. The partition was signed off again (SIGNOFF
PASS, 28 checks, the same figures) and the top after it. The worst hold
at FF is on the result port inputs (``res_data[261]``, +11.3 ps), and the
worst setup at SS on ``st_ready`` into ``u_st_return.head_word[513]``.

2 Not met
=========

Flat timing of build e (``make flat-timing`` on this sign-off run) fails
setup at SS by 10.4 and 0.2 ps on ``st_data[191]`` and ``st_data[33]``, launched
by store head registers 60 ps after the registers' mean. The flat session
takes a partition register as the budget reference, where the top's own
sign-off takes a top register and reads +56.9 ps on the same output.
Hold in flat timing is +12.6 ps at FF and the partitions' register means
lie within -10.3 and +3.2 ps of the port registers'. The top's clock
slew check passes (80.9 ps at SS).

Setup at SS misses the +5 ps target by 2.8 ps on the st_ready paths. The
best layout of the five for setup (build a, +14.7 ps) failed the reach
check and stood on a partition that missed hold, and the layout that
served it best with the final partition (build d, +4.1 ps) was replaced
by build e before its sign-off ended. The SLVT swap on the st_ready
paths read 7 ps better in the flow than in sign-off and is to be taken
out again. The reach check fails on the top: 1,000 of 81,198 cells, all
repair and hold buffers in the channels, lie more than 32 um from an
island, up to 69.4 um.
