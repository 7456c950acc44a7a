Release 1.2: the clean-checkout run and the release run
=======================================================

r14 is two runs of ``make signoff`` on clean checkouts of commit 2eea1f9,
the release commit of 1.2, started side by side with CI. Each rebuilds
release 1.1 from the RTL to its final database and GDS, applies the
functional ECO of r13 to that database, runs our own checks on the ECO
design, proves both netlists, and runs the whole sign-off run of
``signoff/lumbyn_gfp_eco_accept.toml``.

* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 68 min 54 s
  (``runs/signoff_clean_2eea1f9.txt``).
* The release run, in a checkout inside the work area, where the locked
  limits lie beside it, with ``SIGNOFF_ARGS="--release -j 6"``, took
  68 min 11 s (``runs/signoff_release_2eea1f9.txt``).

Both runs rebuilt release 1.1's final DEF byte for byte as r11 and r12 did
(md5 4e642143), although its GDS is now written without dates, and both
ECOs gave the same final DEF as r13 (md5 f22a6e2a) and the same GDS bytes
(SHA-256 d067ab9be79e4508f7b468a86ed6d2a04839433870502fbc20a79d594e406cb6).
The GDS of release 1.1 is now the same in both runs too (SHA-256 ca1acc91...).
The drc draws of r13 therefore ran on exactly the layout of release 1.2.

Our own checks on the clean-checkout run:

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
Equivalence, ECO netlist and patched RTL    EQUIVALENT (exit 0), scan_en held at 0
Equivalence, release 1.1 netlist and RTL    EQUIVALENT (exit 0), scan_en held at 0
Hold list, each mode alone at FF            no endpoint under 10 ps in func, shift or capture
Feed points from release 1.1's DEF          equal to ``signoff/power_sources.toml``
Scan flush, 16 chains                       pass, 17,016 flip-flops
Four-state reset, synthesized and routed    pass
OCC pulses, synthesized and routed          pass
Workload on the routed netlist              pass, latency 11,315 ps
Clock report, extracted, SS and FF          clk_core 279.2 / 176.8 ps, skew 16.7 / 19.5 ps;
                                            clk_cli 241.4 / 146.6 ps, skew 6.6 / 6.8 ps
Utilization, SLVT, layers                   56.8%, 3.7% (2,899 of 77,358 cells),
                                            0 of 78,291 routed nets above M7
GDS written without dates                   0 shape differences from the stream step's GDS,
                                            for release 1.1 and for the ECO
==========================================  ====================================================

Both sign-off runs ended in SIGNOFF PASS for ``lumbyn_gfp_eco_accept``. The
clean-checkout run passed 29 checks, with lock, antenna, rebuilt, levels and
faults not applicable; its lock reads N/A because a checkout outside the work
area has no locked limits beside it. The release run passed 30 checks, with
antenna, rebuilt, levels and faults not applicable: its lock check compared
the locked limits (0 of 1 locked files missing or changed), and its record
check found all 16 recorded figures within their tolerance of
``runs/signoff.csv``, which r13 wrote.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 243 s
           note: placement: frozen.except allows 116 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  mutants      2 of 2 items passed, 3019 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lumbyn_gfp_eco_accept: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals, from the release run's report: cells_moved 0 (at most 0),
cells_removed 116 (at most 120), cells_added 157 (at most 186),
cells_resized 1,784 (at most 2,000), nets_rerouted 1,575 (at most 2,000).

Every figure of the release run is the same as in r13:

====================================  ==========================  ==========================
Figure                                r13 (work area)             r14 release run (2eea1f9)
====================================  ==========================  ==========================
Worst setup (func and capture, SS)    +23.4 ps                    +23.4 ps
Worst hold (every mode, FF)           +16.0 ps                    +16.0 ps
Setup, capture, FF (acceptance path)  +416.6 ps                   +416.6 ps
Slew                                  0 pins over                 0 pins over; worst 233.8 ps
Drop, VDD and VSS                     1.91% / 1.74%               1.91% / 1.74%
Power                                 71.38 mW                    71.38 mW
Clock latency and skew                322 ps, 24 ps               322 ps, 24 ps
Frozen figures                        157 / 116 / 1,784 / 0 /     157 / 116 / 1,784 / 0 /
(added, removed, resized, moved,      1,575                       1,575
rerouted)
Coverage, lines and branches          99.62% / 98.49%             99.62% / 98.49%
Mutants                               30 of 30, 20 of 20          30 of 30, 20 of 20
====================================  ==========================  ==========================

CI (``.ci/run`` with an empty HOME, on a clean checkout of 2eea1f9, beside
the two runs) passed in 16 min 6 s, with the ECO's function checks and
mutants in it.

Not run again here: the drc seeds of r13, which ran on the same DEF and GDS
bytes; the ring ports, test-mode power and bump-offset studies of r11, which
rest on release 1.1's layout.
