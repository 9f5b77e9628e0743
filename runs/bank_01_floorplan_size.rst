.. ==========================================================================
.. bank_01_floorplan_size.rst   first floorplan of the partition
.. ==========================================================================

==========================================
Run bank 01: floorplan sized by the macros
==========================================

The first floorplan ran on a stand-in netlist with the partition's real
ports and its three SRAMs, before the RTL was in, with
``CORE_UTILIZATION = 47`` and ``CORE_ASPECT_RATIO = 0.5``. The floorplan
reported::

    Design area 5777 um^2 50% utilization.

and the core came out at 152.4 x 76.2 um. The utilization of the initializer
counts the standard cells alone, so the core held 5,777 um2 of cells and
3,174 um2 of SRAM in 11,600 um2, 77% by the plan's count of cells plus
macros over the core.

The core is now given as a whole number of rows and sites in
``flow/config.mk``, derived in "Majorca-TRF bank partition flow", section 3.1, from the
placed cell area. The same run showed that the cell area of the synthesis
report holds the macros (5,249.5 um2 at WQ_DEPTH 3 is 2,075 um2 of cells).

=====================  ==================  ==================
Figure                 Before              After (run 03)
=====================  ==================  ==================
core                   152.4 x 76.2 um     148.5 x 74.25 um
utilization            77%                 52.9%
=====================  ==================  ==================

Timing and routing were not judged in this run.
