Release 2.0: the clean-checkout run and the release run of r21's layout
=======================================================================

r22 is two runs of ``make signoff`` on clean checkouts of commit 6e7b29c,
the release commit of 2.0 that carries the hold ECO of run r21, started
together. Each synthesizes the RTL, takes it through the flow to the final
database with the routed-design ECO, runs our own checks (feed points, scan
flush, four-state reset, OCC pulses, netlist latency, clock report, design
figures, hold list, equivalence of the final netlist), and runs the whole
sign-off run of ``signoff/lumbyn_gfp.toml``. Each checkout started with an
empty ``build/`` and an empty ``HOME``.

* The release run, in a checkout inside the work area, where the locked
  limits, testbench and model lie beside it, with ``SIGNOFF_ARGS="--release
  -j 6"``, took 50 min 54 s and ended in SIGNOFF PASS with 29 checks passed:
  lock 3 of 3, record 18 of 18 figures within tolerance of r21's
  (``runs/signoff_release_6e7b29c.txt``).
* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 47 min 4 s and ended in SIGNOFF PASS with 28
  checks passed, the lock not applicable there, record 18 of 18
  (``runs/signoff_clean_6e7b29c.txt``).

Both runs rebuilt the final DEF of r21 byte for byte (md5 ab998dfa) and the
same GDS bytes (SHA-256
d56f6cc9c28f4a2b6f53592f1a71128d3a699e0440f8b25a2a4411a5568add43), so the
studies, drc draws and hand-off views of r21's layout belong to release
2.0. Both recorded hold +17.7 ps at FF and setup +41.3 ps at SS, and 37.29
mW.

Our own checks in the release run gave the figures of r21 again:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Equivalence of the final netlist            EQUIVALENT (exit 0), scan_en held at 0
Feed points from the final DEF              equal to ``signoff/power_sources.toml``
Scan flush, 16 chains                       pass
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass
Workload on the routed netlist              pass, latency 11,315 ps
Clock report, extracted, SS and FF          clk_core 312.6 / 193.3 ps, skew 31.7 / 22.6 ps;
                                            clk_cli 230.9 / 138.7 ps, skew 19.8 / 17.4 ps
Hold list, each mode and corner alone       no endpoint under 10 ps in func, shift or capture
Utilization, SLVT, layers                   58.8%, 2.9% (2,126 of 74,313 cells),
                                            nothing above M7
==========================================  ==============================================

drc on the layout of release 2.0 (r21's final DEF and GDS): the default draw
of r21's sign-off run and twelve more draws, ``signoff run
signoff/lumbyn_gfp.toml --only drc --seed N -j 3``, each with its own
``--out`` under ``build/signoff/``, for the seeds that r20 had drawn on
r18's layout (1 to 6, 35, 39, 34, 30, 38 and 10). Two ran beside the release
runs and the rest after them, four at a time, 620 to 817 s each. Every draw
passed with no error in a judged rule.

====================  =========================================
Draws                 New windows of 10 um (of 330)
====================  =========================================
default               66
seeds 1 to 4          +53, +32, +23, +21
seeds 5, 6            +11, +9
seeds 35, 39, 34      +13, +10, +9
seeds 30, 38, 10      +6, +5, +4
together              262; 68 windows never drawn
====================  =========================================
