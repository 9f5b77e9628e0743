.. ==========================================================================
.. trf_02_place_repair.rst  setup repair after placement resizing
.. ==========================================================================

========================================
Run trf 02: setup repair on placed wires
========================================

After trf 01 the worst paths at SS crossed the west channels from the
store port register in the spine to the ``st_data`` pins, up to 190 um::

    u_st_return.head_word[12] (SDFHx1)   QN          130.7
    load_slew25911 (BUFx2)                           211.9
    _42040_ (INVx2, 17 fF)                           289.0
    load_slew26868 (BUFx3, 20 fF)                    410.7
    output1941 (BUFx2)                               500.4
    st_data[12] (out)                    required    470.0

The flow repairs only slew, capacitance and fanout at placement and leaves
setup to the clock tree stage, so a single-drive flop drove the whole
channel. The resize stage now runs a setup repair on placement wires
(``flow/trf/place_repair.tcl``) ahead of legalization. It resized 22,797
cells and removed 5,496 buffers for 3,550 new ones. Hold is left for the
clock tree.

====================  ==============  ==============
Figure                before          after
====================  ==============  ==============
setup WNS (SS)        -77.4 ps        +12.7 ps
setup TNS (SS)        -395.7 ps       0 ps
hold WNS (FF)         --              +6.8 ps
placed cells          --              56,979 and 11,966 taps
SLVT share            --              3.1%
====================  ==============  ==============

The partitions still had no timing view, so this result leaves out every
path to and from them.
