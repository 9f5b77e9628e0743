.. ==========================================================================
.. trf_05_repair_flavours.rst  SLVT kept out of repair buffers
.. ==========================================================================

=========================================
Run trf 05: repair buffers in RVT and LVT
=========================================

After trf 04, SLVT cells were 29.2% of the 61,247 placed cells, against
the limit of 32% for the level, before the clock tree and hold repair had
added anything. Synthesis had used 2.1%. Of the 17,867 SLVT cells, 9,432
were inverters and 4,353 buffers put in by the layout's repair::

    slvt_share: RVT 33943, LVT 9437, SLVT 17867, SLVT 29.2% of 61247 cells

SLVT buffers and inverters are now barred in layout, so repair builds its
chains in RVT and LVT, and logic keeps every flavour.

=======================  ==============  ==============
Figure                   before          after
=======================  ==============  ==============
setup WNS (SS)           +11.5 ps        -29.5 ps
setup TNS (SS)           0 ps            -2,418.0 ps
hold WNS (FF)            +8.5 ps         +8.5 ps
placed cells             61,247          57,642
SLVT share               29.2%           7.4%
global route overflow    1,244           1,776
cell area with taps      --              10,043 um2
=======================  ==============  ==============

All 24 failing endpoints are write bus bits at the partitions' inputs,
the furthest ones first::

    u_bank_4/req_wr_data[251]   required 370.0   arrival 399.5   slack -29.5
    u_bank_3/req_wr_data[246]   required 370.0   arrival 393.4   slack -23.4
    u_bank_7/req_wr_data[215]   required 370.0   arrival 393.1   slack -23.1

Each bit leaves one bus register in the spine and is selected beside each
of the eight partitions, so a single flop drives up to 175 um of wire
before the select. The miss is inside the placement target of -50 ps, and
the required time rests on the budget model of the partition, so it is an
estimate. The floorplan check passed every rule on this DEF, and an early
sign-off on it passed lock, placement, exceptions, constrained and sdc in
both modes (SIGNOFF PARTIAL), with the partition's paths not judged for
want of its views. The clock tree, hold repair, routing and equivalence
were not run.
