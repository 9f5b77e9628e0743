.. ==========================================================================
.. trf_01_scan_enable.rst   first placement of the top
.. ==========================================================================

=====================================
Run trf 01: scan enable tree at 1 GHz
=====================================

The top's RTL went through synthesis, floorplan, scan swap, global
placement, scan stitch, repair and legal placement on 4 threads, against
the stand-in abstract of the partition and with no timing view for it, so
paths into and out of the partitions were not timed. Synthesis gave 38,169
cells, 14,036 of them registers, against the estimate of 25,000 and the
bound of 51,000 (1.5 x 34,000). The flops are the two credit FIFOs
(2 x 8 x 513), the write skids and bus registers and the port registers.

Every one of the worst setup paths at SS ran from ``scan_en`` to a scan
enable, through a chain of 15 repair buffers and inverters::

    scan_en (in)                         input delay   1505.4
    input1276 (BUFx6f)                                 1528.3
    ... 13 rebuffer stages ...                         1860.7
    rebuffer24854 (INVx1)                              1896.3
    u_axi.rdata_reg[0]/SE                 required     1895.1

In the flow mode ``scan_en`` is free and was timed at the functional
period, while its tree to 14,036 enables only switches at the 10 ns shift
period. Sign-off times it in the shift mode and holds it at 0 in the
functional mode. The flow mode now takes the setup of paths from
``scan_en`` out and keeps their hold. A first attempt with a multicycle
path of 10 and 9 moved the hold check of the paths into aclk flops by nine
clk periods (hold -8,707 ps), because the hold multiplier counts in the
launching clock, and was replaced by the setup false path.

====================  ==============  ==============
Figure                before          after
====================  ==============  ==============
setup WNS (SS)        -331.3 ps       -77.4 ps
setup TNS (SS)        -72,295.7 ps    -395.7 ps
hold WNS (FF)         +6.6 ps         see trf 02
====================  ==============  ==============

The remaining misses were store row outputs and the write bus registers,
taken up in trf 02. The clock tree, hold repair and routing were not run.
