Runs
====

One row per run that decided something. Slacks are at the slow corner with
5% OCV and the specification's uncertainties, in ps; placed runs use ideal
clocks and wires estimated from placement. The record of each run follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (clk_core)
     - TNS
     - Hold (worst)
     - Overflow
     - DRC
     - Area
   * - r01 trial synthesis, FIFO_DEPTH 8
     - d0b5a53
     - synthesis
     - -63 (ideal, no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,964 cells
   * - r02 synthesis, FIFO_DEPTH 6
     - e9396a7
     - synthesis
     - -277 (ideal, no repair)
     - -110,270
     - n/a
     - n/a
     - n/a
     - 67,509 cells, 15,264 um2
   * - r03 first placement
     - e9396a7
     - detailed placement
     - -32.0 (func and capture)
     - -42.5
     - +10.2 (capture)
     - not routed
     - not routed
     - 55.7% of the core
   * - r04 placement after fixes
     - 8249ac7
     - detailed placement
     - +36.5
     - 0
     - +8.4 (capture)
     - not routed
     - not routed
     - 68,859 cells synthesized, 55.5% placed

Records:

* `Trial synthesis and the choice of FIFO_DEPTH <r01_r02_synthesis.rst>`_
* `First placement at 1.0625 GHz <r03_first_placement.rst>`_
* `Placement after the packer and scan fixes <r04_placement_after_fixes.rst>`_
