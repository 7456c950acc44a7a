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
   * - r05 first routed design
     - e850540
     - GDS, whole sign-off run stopped on the netlist
     - +27.3 (extracted)
     - 0
     - +13.5 (FF)
     - 0 after 35 at first
     - 0 (router)
     - 76,536 cells, 56.8%
   * - r06 routed, sign-off fixes
     - af83ddf
     - GDS, whole sign-off run
     - +76.9 (extracted)
     - 0
     - +15.4 (FF)
     - 0
     - 0 (router and deck)
     - 76,504 cells, 56.9%
   * - r08 routed, scan outputs and test ports
     - bfb94ba
     - GDS, whole sign-off run
     - +36.5 (extracted)
     - 0
     - +13.3 (FF)
     - 0 after 63
     - 0 (router)
     - 76,047 cells, 56.7%
   * - r09 static nets, ECO, power grid, OCC chain
     - 6f9c191
     - GDS after the ECO, whole sign-off run
     - +56.4 (extracted)
     - 0
     - +16.4 (FF)
     - 0 after 20
     - 0 (router and deck)
     - 77,725 cells, 56.9%
   * - r10 clean-checkout rebuild and release runs
     - 7cc9d87 (release run at e20c123)
     - GDS after the ECO, whole sign-off run and release run
     - +59.9 (sign-off, SS)
     - 0
     - +16.2 (sign-off, FF)
     - 0 after 20
     - 0 (router and deck)
     - 77,725 cells, 56.9%
   * - r11 ring pins aligned, clean-checkout sign-off, test-mode and drop studies
     - 496db12
     - GDS after the ECO, whole sign-off run
     - +23.4 (sign-off, SS)
     - 0
     - +16.0 (sign-off, FF)
     - 1 track on one M4 edge, detailed route clean
     - 0 (router and deck, five drc draws)
     - 77,317 cells, 56.8%
   * - r12 release 1.1: clean-checkout and release runs
     - a259772
     - GDS after the ECO, whole sign-off run and release run
     - +23.4 (sign-off, SS)
     - 0
     - +16.0 (sign-off, FF)
     - 1 track on one M4 edge, detailed route clean
     - 0 (router and deck)
     - 77,317 cells, 56.8%
   * - r13 functional ECO: exact frame acceptance
     - 798f336 and the commits after it
     - ECO on release 1.1's final database to GDS, sign-off groups logic,
       timing, layout and decks, function checks
     - +23.4 (sign-off, SS); acceptance path +27.3
     - 0
     - +16.0 (sign-off, FF)
     - incremental, detailed route clean
     - 0 (router and deck, default draw and nine seeds)
     - 77,358 cells, 56.8%
   * - r14 release 1.2: clean-checkout and release runs
     - 2eea1f9
     - release 1.1 rebuilt to GDS, the ECO, whole sign-off run and release
       run of the ECO's configuration
     - +23.4 (sign-off, SS); acceptance path +27.3
     - 0
     - +16.0 (sign-off, FF)
     - incremental, detailed route clean
     - 0 (router and deck)
     - 77,358 cells, 56.8%
   * - r15 power analysis of release 1.2
     - 2eea1f9
     - release 1.2 rebuilt, sign-off power check alone
     - (as r13)
     - 0
     - (as r13)
     - (as r13)
     - (as r13)
     - 71.38 mW
   * - r16 first gated layout
     - baa3811
     - final database with the ECO stage, whole sign-off run (rtl failed)
     - +37.8 (sign-off, SS)
     - 0
     - +14.9 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck)
     - 72,276 cells, 58.1%, 37.32 mW
   * - r17 release 2.0 layout, packed arrays
     - c16bdcb
     - final database with the ECO stage, whole sign-off run with --record (rtl failed)
     - +52.3 (sign-off, SS)
     - 0
     - +14.1 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck)
     - 72,298 cells, 58.2%, 37.31 mW
   * - r18 release 2.0 layout, RTL check passes
     - c9b3dd3
     - final database with the ECO stage, whole sign-off run with --record: SIGNOFF PASS
     - +41.3 (sign-off, SS)
     - 0
     - +12.8 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck)
     - 71,680 cells, 58.3%, 37.22 mW
   * - r19 release 2.0: clean-checkout and release runs
     - bc8c31b
     - synthesis to GDS from clean checkouts, whole sign-off run and release
       run: SIGNOFF PASS, same DEF and GDS as r18
     - +41.3 (sign-off, SS)
     - 0
     - +12.8 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck, default draw and four seeds)
     - 71,680 cells, 58.3%, 37.22 mW
   * - r20 studies on the layout of release 2.0
     - 3f2be82
     - r18's database and sign-off run: hold list one corner a session,
       test-mode power, store and bump studies, ring ports, eight more drc
       draws
     - n/a (no change)
     - n/a
     - +14.86 (own timing, FF, one corner)
     - n/a
     - 0 (eight more draws, 261 of 330 windows)
     - shift 22.3 mW, capture 30.7 mW
   * - r21 hold ECO at 19 ps, guard on the data and scan inputs
     - 28ca9d3
     - routed-design ECO on r18's routed database, our own checks, whole
       sign-off run with --record: SIGNOFF PASS
     - +41.3 (sign-off, SS)
     - 0
     - +17.7 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck, default draw)
     - 74,313 cells, 58.8%, 37.29 mW
   * - r22 release 2.0: clean-checkout and release runs
     - 6e7b29c
     - synthesis to GDS from clean checkouts, whole sign-off run and release
       run: SIGNOFF PASS, same DEF and GDS as r21
     - +41.3 (sign-off, SS)
     - 0
     - +17.7 (sign-off, FF)
     - none, detailed route clean
     - 0 (router and deck, default draw and twelve seeds)
     - 74,313 cells, 58.8%, 37.29 mW
   * - r23 release 2.1: Local Fault, metal-only change with spare cells
     - 8e7e943
     - ECO on r21's routed database, sign-off run: gatesim failed (resets, seed 2), every other check passed
     - +41.3 (sign-off, SS)
     - 0
     - +17.7 (sign-off, FF)
     - none, 0 violations in the ECO's detailed route
     - 0 (default draw; seeds 10, 3 and 1)
     - 74,313 cells, 58.8%, 37.31 mW
   * - r24 release 2.1 rebuilt from 7344bc0, sign-off's gatesim alone
     - 7344bc0
     - synthesis to GDS in an empty build folder, same DEF and GDS as r23; gatesim 24 of 24, own checks as r23
     - +41.3 (r23)
     - 0
     - +17.7 (r23)
     - none
     - not run
     - 74,313 cells, 58.8%
   * - r25 release 2.1: clean-checkout and release runs
     - f078f07
     - release 2.0's database and the metal-only change from clean
       checkouts, whole sign-off run and release run: SIGNOFF PASS, same DEF
       and GDS as r23
     - +41.3 (sign-off, SS)
     - 0
     - +17.7 (sign-off, FF)
     - none
     - 0 (router and deck, default draw and eight seeds)
     - 74,313 cells, 58.8%, 37.31 mW
   * - r28 release 3.0: new layout from synthesis
     - 760f96a
     - synthesis to the final database with the routed-design ECO,
       sign-off's function and layout checks with ``--only``: 22 and 6
       checks passed, none failed
     - +39.1 (sign-off, SS)
     - 0
     - +17.4 (sign-off, FF)
     - none
     - 0 (router and deck, default draw)
     - 72,899 cells, 58.3%, 37.11 mW
   * - r29 release 3.0: clean-checkout and release runs
     - 760f96a
     - synthesis to GDS from clean checkouts, whole sign-off run and
       release run: SIGNOFF PASS, same DEF and GDS as r28
     - +39.1 (sign-off, SS)
     - 0
     - +17.4 (sign-off, FF)
     - none
     - 0 (router and deck, default draw and seeds 1 to 4)
     - 72,899 cells, 58.3%, 37.11 mW
   * - r30 release 3.1: new layout from synthesis
     - 5d9f441
     - synthesis to the final database with the routed-design ECO,
       sign-off's function, layout, timing and logic checks with
       ``--only``: none failed in the end (gatesim run again)
     - +36.3 (sign-off, SS)
     - 0
     - +18.3 (sign-off, FF)
     - none
     - 0 (router and deck, default draw)
     - 73,874 cells, 58.6%, 37.03 mW
   * - r31 release 3.1: clean-checkout and release runs
     - 28c6f6f
     - synthesis to GDS from clean checkouts, release run: SIGNOFF PASS,
       same DEF and GDS as r30; clean-checkout run: see its record
     - +36.3 (sign-off, SS)
     - 0
     - +18.3 (sign-off, FF)
     - none
     - 0 (router and deck, default draw and seeds 1 and 2)
     - 73,874 cells, 58.6%, 37.03 mW

Records:

* `Trial synthesis and the choice of FIFO_DEPTH <r01_r02_synthesis.rst>`_
* `First placement at 1.0625 GHz <r03_first_placement.rst>`_
* `Placement after the packer and scan fixes <r04_placement_after_fixes.rst>`_
* `First routed design and the first whole sign-off run <r05_first_routed.rst>`_
* `Second routed design and the whole sign-off run on it <r06_signoff_fixes.rst>`_
* `Routed design r08 and its sign-off run <r08_signoff.rst>`_
* `Routed design r09: static nets, ECO, power grid and the OCC chain <r09_closure.rst>`_
* `Release 1.0: the clean-checkout run and the release run <r10_release.rst>`_
* `Run r11: ring pins aligned across the column, test-mode power and drop studies <r11_ring_pins.rst>`_
* `Release 1.1: the clean-checkout run and the release run <r12_release.rst>`_
* `Functional ECO: exact frame acceptance <r13_eco_accept.rst>`_
* `Release 1.2: the clean-checkout run and the release run <r14_release.rst>`_
* `Power analysis of release 1.2 <r15_power_analysis.rst>`_
* `First layout of the gated design <r16_gated_layout.rst>`_
* `Release 2.0 layout: packed arrays, sign-off run with its figures recorded <r17_release_2_0_layout.rst>`_
* `Release 2.0 layout: the RTL check passes <r18_release_2_0.rst>`_
* `Release 2.0: the clean-checkout run and the release run <r19_release.rst>`_
* `Release 2.0 layout: one-corner hold list, test-mode and bump studies, drc draws <r20_studies.rst>`_
* `Release 2.0 layout with release 1.2's hold: the routed-design ECO at a wider margin <r21_hold_eco.rst>`_
* `Release 2.0: the clean-checkout run and the release run of r21's layout <r22_release.rst>`_
* `Release 2.1: Local Fault as a metal-only change on release 2.0 <r23_local_fault.rst>`_
* `Release 2.1: rebuild from the committed files and sign-off's gate-level simulation <r24_rebuild.rst>`_
* `Release 2.1: the clean-checkout run and the release run <r25_release.rst>`_
* `Release 2.2: the egress start fault as a metal-only change on release 2.1 <r26_egress_start.rst>`_
* `Release 2.2: the clean-checkout run and the release run <r27_release.rst>`_
* `Release 3.0: parser starts and the hunt's last word, laid out from synthesis <r28_release_3_0.rst>`_
* `Release 3.0: the clean-checkout run and the release run <r29_release.rst>`_
* `Release 3.1: short frames at a word's end and starts after a refused entry <r30_release_3_1.rst>`_
* `Release 3.1: the clean-checkout run and the release run <r31_release.rst>`_
* `Release 3.2: ordered sets after a refused entry <r32_release_3_2.rst>`_
* `Release 3.2: the clean-checkout run and the release run <r33_release.rst>`_
