.. ==========================================================================
.. bank_04_sram_clock.rst   SRAM clock pins and the tree
.. ==========================================================================

====================================
Run bank 04: SRAM clocks on the tree
====================================

The first tree took the SRAMs' clock pins off the clock net before the tree
was built and hung each on the nearest leaf of the register tree after it.
The leaves near the SRAMs are behind clock gates (queue slots, check and
output registers), and the nearest leaf that the port drives straight lay
41 to 81 um away::

    cts_post: u_sram_check.u_macro/clk on clknet_leaf_5_clk, 78.4 um from its buffer
    cts_post: u_sram_high.u_macro/clk on clknet_leaf_6_clk, 81.2 um from its buffer
    worst slack max -0.38
    worst slack min -170.25

A first version of the hook picked the nearest leaf of any kind and put two
SRAMs behind a clock gate, which stops their clock with the gate's enable.
The hook now refuses leaves behind a gate, but the wires to the far leaves
cost 170 ps of hold.

With the SRAMs left on the clock net, the tree builder balanced them with
the registers, at 225 to 236 ps of latency and 10.9 ps of skew
(tools/logs/bank_04_sram_clock.txt). The arrivals at the SRAM clock pins,
early and late, were::

    u_sram_check.u_macro/clk  (clk ^) r 206.22:236.46
    u_sram_high.u_macro/clk   (clk ^) r 212.03:247.06
    u_sram_low.u_macro/clk    (clk ^) r 202.87:236.53

The registers span 194.5 to 248.1 ps, so the SRAM pins stand inside their
spread. The SRAMs now stay on the tree and the hook only reads the SDC
again and repairs.

=====================  ==============  ==============
Figure (4_cts)         SRAMs moved     SRAMs on tree
=====================  ==============  ==============
setup WNS at SS        -0.4 ps         +17.1 ps
hold WNS at FF         -170.3 ps       +10.2 ps
=====================  ==============  ==============

Parasitics were estimated from placement in both runs.
