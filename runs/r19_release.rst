Release 2.0: the clean-checkout run and the release run
=======================================================

r19 is two runs of ``make signoff`` on clean checkouts of commit bc8c31b,
the release commit of 2.0, started ten minutes apart. Each synthesizes the
RTL, takes it through the flow to the final database with the routed-design
ECO, runs our own checks (scan flush, four-state reset, OCC pulses, netlist
latency, clock report, design figures, hold list, equivalence of the final
netlist), and runs the whole sign-off run of ``signoff/lumbyn_gfp.toml``.

* The release run, in a checkout inside the work area, where the locked
  limits, testbench and model lie beside it, with ``SIGNOFF_ARGS="--release
  -j 6"``, took 42 min 13 s and ended in SIGNOFF PASS with 29 checks passed:
  lock 3 of 3, record 18 of 18 figures within tolerance of r18's
  (``runs/signoff_release_bc8c31b.txt``).
* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 44 min 25 s and ended in SIGNOFF PASS with 28
  checks passed, the lock not applicable there
  (``runs/signoff_clean_bc8c31b.txt``).

Both runs rebuilt the final DEF of r18 byte for byte (md5 ce4e8fdb) and the
same GDS bytes (SHA-256
461a3b6da61ca7fe95470ceb262c39d25b32afe9c8126b840b8e597fd9d0c2a8), so the
drc draws, studies and hand-off views of r18 belong to the layout of release
2.0.

Our own checks in the release run gave the figures of r18 again:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Equivalence of the final netlist            EQUIVALENT (exit 0), scan_en held at 0
Feed points from the final DEF              equal to ``signoff/power_sources.toml``
Scan flush, 16 chains                       pass
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass
Workload on the routed netlist              pass, latency 11,315 ps
Clock report, extracted, SS and FF          clk_core 312.7 / 193.4 ps, skew 31.7 / 22.6 ps;
                                            clk_cli 230.9 / 138.7 ps, skew 19.8 / 17.4 ps
Hold list, each mode alone at FF            no endpoint under 10 ps in func, shift or capture
Utilization, SLVT, layers                   58.3%, 3.0% (2,125 of 71,680 cells),
                                            nothing above M7
==========================================  ==============================================

drc on the layout of release 2.0: the default draw of r18's sign-off run and
the draws of seeds 1 to 4 (``signoff run --only drc --seed N``, each with
its own ``--out``) all passed with no error. Together they checked 194 of
the 330 windows of 10 um (``flow/report/drc_windows.py``), and 136 windows
have never been drawn.

After the release commit, the OCC check was extended to count the pulses
at a gated sink of each domain as well: in two more captures with both fast
domains held in reset, which in test mode opens the counters' gates, a
counter gate's output passed exactly the programmed one or two pulses, on
the synthesized and the routed netlist of r18. With one pulse too many
expected (``make occ-check-fault``) it fails:

::

    ERROR: tests/occ_pulse_tb.sv:82: clk_core gated sink OCC gave 1 pulses in capture, not 2

Not run on the release commit: the test-mode power and drop, the store-drop
and the bump-offset studies, which ran on r17 and are estimates.
