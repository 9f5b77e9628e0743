.. ==========================================================================
.. bank_03_placed.rst       first placement of the RTL
.. ==========================================================================

=====================================
Run bank 03: RTL placed at WQ_DEPTH 3
=====================================

The RTL of the partition, at the default WQ_DEPTH of 3 in
``rtl/trf_defines.vh``, went through synthesis, floorplan, scan swap,
global placement, scan stitch, repair and legal placement in under a
minute of layout on 8 threads. Every check of the flow passed, and the
netlist of global placement was proved equal to the RTL with ``scan_en``
at 0.

The worst setup path at SS drains the queue into the check SRAM::

    u_queue.g_pointers.head_pointer[0]  QN        56.3
    rebuffer2485 (INVx4, fanout 45)               187.1
    _13897_ (OA332x1, slot select)                290.1
    ... seven XOR levels of the encoder ...       784.2
    _15669_ (XNOR2x1, flip)                       863.3
    u_sram_check.u_macro/wd_in[0]                 870.3   required 920.0

===============  ==============
Figure           3_place
===============  ==============
setup WNS        +49.7 ps
setup TNS        0 ps
hold WNS         -10.2 ps
utilization      52.9%
cells            15,132
SLVT             1.3%
===============  ==============

Clocks were ideal and parasitics estimated from placement. The clock tree,
hold repair and routing were not run.
