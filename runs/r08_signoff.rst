Routed design r08 and its sign-off run
======================================

r08 redoes the whole flow at commit bfb94ba on the netlist of the frozen RTL
(68,859 cells), after the fixes that the sign-off run of r06 asked for: the
RTL's own gate on scan_out[15] is removed when the scan outputs are rebuilt,
the scan output buffers are kept through global placement, test_mode and
scan_en get port buffers before their nets are repaired, and every crossing is
listed with its scheme. Run times at six threads: trees 3.5 min, global route
2.4 min, detailed route 2.2 min, final report 1.3 min.

The flow's final report (extracted, setup at SS, hold at FF, ps):

=========  ==========  ==========
Clock      Setup       Hold
=========  ==========  ==========
clk_core   +36.5       +13.3
clk_cli    +354.0      +16.2
clk_ring   +1,300.5    +17.9
clk_shift  +9,187.0    +88.8
=========  ==========  ==========

Global routing overflowed by 1,269 tracks at first and ended with none; the
router reported no DRC marker. 3,319 hold buffers were inserted over the
stages. Our own reports on the routed database: clk_core insertion 291.9 ps
and skew 17.6 ps at SS (187.0 ps and 18.1 ps at FF), clk_cli 234.2 ps and
4.0 ps at SS (143.8 ps and 7.4 ps at FF); utilization 56.7%, SLVT 2.5% of
76,047 cells, no signal net above M7. The netlist checks pass, and the
workload on the routed netlist prints a latency of 11,315 ps.

The whole sign-off run (``signoff run signoff/lumbyn_gfp.toml --record``)
gave:

::

    PASS  design       14 of 14 items passed, 97 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  size         2 of 2 items passed, 122 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  structure    6 of 6 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 714 s
    PASS  equiv        6 of 6 items passed, 772 s
    PASS  macros       7 of 7 items passed, 953 s
    PASS  rtl          6 of 6 items passed, 1062 s
    PASS  crossings    18 of 18 items passed, 1073 s
    FAIL  electrical   13 of 19 items passed, 1107 s
    PASS  parasitics   3 of 3 items passed, 1109 s
    PASS  slack        69 of 69 items passed, 1122 s
    PASS  corners      14 of 14 items passed, 1122 s
    PASS  coverage     3 of 3 items passed, 1230 s
    PASS  routing      6 of 6 items passed, 2396 s
    PASS  bench        17 of 17 items passed, 2739 s
    FAIL  gatesim      21 of 22 items passed, 3122 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  exceptions   3 of 3 items passed, 3345 s
    PASS  constrained  26 of 26 items passed, 3346 s
    PASS  clocks       21 of 21 items passed, 3347 s
    PASS  sdc          32 of 32 items passed, 3348 s
    PASS  power        5 of 5 items passed, 3386 s
    PASS  mutants      2 of 2 items passed, 3447 s
    FAIL  ir           0 of 2 items passed, 3604 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lumbyn_gfp (not signed off): 25 passed; failed: gatesim, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record


Compared with r06, structure and crossings now pass and the port buffers are
in place. Three checks still fail:

* electrical: 48 pins over the 320 ps slew limit at SS (worst 495 ps) and 3 at
  TT (328 ps), all on nets behind test_mode, such as the select of the ring
  clock mux and the OCC shift-gate enables. Repair treats these nets as
  constant in every mode and even shrank the port buffer we inserted to
  BUFx2, so the nets are driven by small cells across the die. The next step
  is a buffer tree of our own on test_mode, marked so that repair leaves it.
* ir: 3.84% on VDD and 4.73% on VSS against 3%, worst at the middle stores
  (u_ing[2], u_egr[2]), at a power of 71.9 mW (the plan estimated 42 mW).
  Modelling each bump as its 16 um pad took the drop down from 6.5% and 6.7%
  with one point a bump (r06). More straps near the stores, or a bump pitch
  of about 30 um, is the next step.
* gatesim: the occ run fails on the scan-inserted netlist only. It reads the
  OCC counts at scan_out[15] after two shifts, which holds for the RTL, but
  on the netlist chain 15 continues through 186 ring-domain flip-flops and
  shift moves every flip-flop. The r06 netlist passed only because the RTL's
  gate still drove scan_out[15] beside the chain. Our own OCC netlist
  simulation passes on r08.

Setup slack at SS is +46.3 ps and the worst hold +2.5 ps (shift at FF); the
sign-off command's clock latency is 320 ps and its skew 22 ps.

