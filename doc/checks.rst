.. ==========================================================================
.. checks.rst           scan shift and four-state reset checks
.. ==========================================================================

=====================================
Majorca-TRF scan and reset checks
=====================================

1 Design
========

Two checks of the project's own are run on both levels, ``trf_bank`` and
``trf``, by ``make checks``, which ``make signoff`` runs first. The scan
shift check traces every scan chain in the netlist of a saved layout and
flushes a pattern through all chains at once in a gate-level simulation.
The reset check simulates each level in four states from an all-X start
and requires every control output to be known from the first edge that
samples the resets low.

Each check prints one closing line that starts with ``scan_shift LEVEL:``
or ``reset_check NAME:`` and reads ``PASS`` or ``FAIL``. The make target
exits non-zero on a failure and also when the check cannot run (a missing
layout or netlist, a simulator error, or a log without the bench's closing
line), which is printed as ``FAIL, cannot run``. Results are kept under
``build/checks/main``. The make targets and the tools that run them are
in ``tools/checks.mk`` and ``tools/README.rst``.

2 Scan shift check
==================

2.1 Netlist and trace
---------------------

The netlist is written from the saved layout by the layout tool, without
taps, fill and decap cells. By default the layout is ``3_place`` of each
level, the legal placement that follows the scan stitch. Another stage is
taken with ``SCAN_BANK_LAYOUT`` and ``SCAN_TRF_LAYOUT``. The top is
checked with the partition's netlist of the same stage linked into all
eight instances, so the chains of the partitions are traced and shifted
again through the top's pins.

Each chain is followed from ``scan_in[k]`` through buffers and inverters
to the SI pin of the next flop, then from its QN pin onwards, until a
scan output is reached. An SDFH flop inverts its scan data, so the trace
counts the inversions of every flop and inverter on the way. At the top, a
chain that reaches a partition's ``scan_in[j]`` continues from the same
partition's ``scan_out[j]`` with the length, inversion and clock of that
partition chain. The clock of each flop is traced back through buffers,
inverters and clock gates to a clock port.

The check fails on any of the rules below. The tag is printed with each
problem.

===========  ==============================================================
Tag          Fails when
===========  ==============================================================
cut          a chain reaches no scan input and no scan output
fork         a chain net reaches two scan inputs, or a flop is on two chains
end          chain k ends at a scan output other than ``scan_out[k]``
loop         a chain comes back to one of its own flops
length       a chain holds more than 1,000 flops, or none
clock        a chain holds flops of two clocks or two edges, or a flop
             whose clock does not trace back to a port
unchained    a flop or latch is on no chain, or a partition chain is on
             no top chain
port         top chain k does not pass chain k mod 8 of partition k div 8
             (interface definition, section 2.1)
shift        a scan output differs from the expected bit in the simulation
===========  ==============================================================

The state that is left off the chains by design is listed below, with the
count of each that the trace reports.

============================  ==========================================
Element                       Reason
============================  ==========================================
ICG clock gates               their latch is transparent in shift, since
                              the test enable is ``scan_en``
SRAM macros                   not scanned
``trf_bank`` instances (top)  their chains are traced through their pins
============================  ==========================================

2.2 Shift simulation
--------------------

The generator writes the chain lengths, the expected inversions and the
instance of the level, with ``scan_en`` high, ``clk`` and ``aclk`` both on
the shift clock of 100 MHz, and every other input at zero. The bench
``scripts/scan_shift/scan_shift_tb.sv`` drives a pseudo-random pattern of
L + 64 bits into each chain of length L, and shifts for 2 L + 64 cycles of
the longest chain. Every bit is compared at ``scan_out`` when it leaves
the chain, L cycles after it entered, with the chain's inversion applied.
An X or Z output is a mismatch.

The kit's cell models are used with their timing blocks off. A run-time
copy is made for the R, L and SL flavours, and each flop output is given
a clock-to-output delay of 20 ps, so that a flop behind a deeper part of
the clock tree cannot take its neighbour's new value in the same time
step. The SRAMs use the project's models in ``sim/``.

2.3 Results
-----------

The results of ``make scan-check-bank scan-check-trf`` on the current
layouts are given below.

==========  ==========  ======  ======  =======  =============  ======
Level       Layout      Chains  Flops   Longest  Bits compared  Result
==========  ==========  ======  ======  =======  =============  ======
trf_bank    3_place     8       3,818   478      4,330          PASS
trf_bank    6_final     8       3,818   478      4,330          PASS
trf         3_place     81      44,580  871      49,764         PASS
==========  ==========  ======  ======  =======  =============  ======

The top's figures include the eight linked partitions. Its chains 0 to 63
pass one partition chain each, chains 64 to 79 hold 868 to 871 ``clk``
flops, and chain 80 holds the 103 ``aclk`` flops. The ``6_final`` row was
run with ``SCAN_BANK_LAYOUT`` set to that stage. The top has no routed
layout yet, so only its placed netlist has been checked.

3 Reset check
=============

3.1 Stimulus
------------

The bench ``scripts/reset_check/reset_check_tb.sv`` starts with every
register and SRAM word unknown. ``clk`` runs at 1.0 GHz, and ``aclk`` is
``clk`` divided by two with rising edges aligned. The resets are applied
for their minimum lengths (interface definition, section 6), and every
other input is held at zero, ``scan_en`` included. Edge numbers count
rising edges of ``clk`` from the first, and R is the first edge that
samples ``rst_n`` high.

==========================  =================================================
Item                        Value
==========================  =================================================
``rst_n`` low               sampled at edges 1 to 4, so R is edge 5
``aresetn`` low             sampled at ``aclk`` edges 1 and 3 (clk edges
                            1 and 3)
first checked cycle, trf    1, the first edge that samples the resets low
first checked cycle,        2, because the partition registers ``rst_n``
trf_bank                    once before its own registers see it
last checked cycle          R + 272, 200 cycles after the ports open at
                            R + 72
sample point                0.25 ns after each rising edge of ``clk``
==========================  =================================================

3.2 Control outputs
-------------------

Every output whose name ends in valid, ready, done, busy, error, resp,
corrected or uncorrectable is checked, with ``rd_poison`` of the
partition. Each bit of a bus is checked on its own. The checked outputs
are listed below.

==========  ====  ===========================================================
Level       Bits  Outputs
==========  ====  ===========================================================
trf         20    ``ld_ready``, ``st_valid``, ``opnd_valid``, ``res_ready``,
                  ``tile_ready``, the four ``sts_*_done``, ``sts_busy``,
                  ``sts_error``, ``s_axi_awready``, ``s_axi_wready``,
                  ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``,
                  ``s_axi_rvalid``, ``s_axi_rresp``
trf_bank    4     ``rd_valid``, ``rd_poison``, ``rd_corrected``,
                  ``rd_uncorrectable``
==========  ====  ===========================================================

3.3 Results
-----------

The RTL and the synthesized netlist of each level are run, the top's
netlist with the partition's netlist linked in. The results of
``make reset-check-bank-rtl reset-check-bank-synth reset-check-trf-rtl
reset-check-trf-synth`` are given below.

==========  ===========  ==================================================
Level       View         Result
==========  ===========  ==================================================
trf_bank    RTL          PASS
trf_bank    synthesized  PASS
trf         RTL          FAIL, ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``
                         unknown in cycles 1 and 2
trf         synthesized  FAIL, the same four samples
==========  ===========  ==================================================

The top misses the rule on the AXI responses. ``berror_reg`` and
``rerror_reg`` are reset by the registered ``aresetn`` one ``aclk`` edge
after it goes low, and drive bit 1 of each response without the gating
that ``s_axi_bvalid`` and ``s_axi_rvalid`` have. BVALID and RVALID are low
in those cycles, so no access is affected, but the check stays failing
until the responses are gated or reset at once.

4 Bad cases
===========

Each check has been seen to fail on the bad inputs in ``tests/cases``,
one for every rule but fork, end and loop. A scan case is a layout edit that is sourced
after the layout is read and before the netlist is written. A reset case
is a patch to a copy of the RTL. ``make check-cases`` runs them all and
passes only when each check ends in ``FAIL`` (not ``cannot run``) with the
expected tag or output among its problems. The cases and the verdicts
last seen are listed below.

=====================  ================  ====================================
Case                   Expected          Verdict
=====================  ================  ====================================
scan_link_cut          cut               trf_bank FAIL, 13 problems, not
                                         simulated
scan_flop_off_chain    unchained         trf_bank FAIL, 1 problem
scan_long_chain        length            trf_bank FAIL, 3 problems, longest
                                         chain 1,434
scan_enable_low        shift             trf_bank FAIL, 9 problems, 269 of
                                         542 bits differ on chain 3
scan_clock_mix         clock             trf FAIL, 1 problem
scan_partition_swap    port              trf FAIL, 2 problems
reset_bank_rd_valid    ``rd_valid``      trf_bank_rtl FAIL, 4 unknown samples
reset_axi_bvalid       ``s_axi_bvalid``  trf_rtl FAIL, 277 unknown samples
=====================  ================  ====================================

In ``scan_link_cut`` the scan input of ``bank_rst_n`` is left open, and in
``scan_enable_low`` the scan enable of ``in_rd_valid`` is tied low, so it
loads its D input during shift. ``scan_long_chain`` joins partition chains
0 to 2, which also leaves chains 1 and 2 without a flop.

5 Limits
========

The simulation is zero-delay, so shift timing is left to static timing in
the shift mode. The order of the flops along a chain is traced and
reported but only its length and inversion are verified by the flush.
Capture through the functional logic is not simulated. The reset check
holds every input idle, so no output is checked under traffic, and the
data and tag outputs are not checked.
