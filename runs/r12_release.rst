Release 1.1: the clean-checkout run and the release run
=======================================================

r12 is two runs of ``make signoff`` on clean checkouts of commit a259772, the
release commit of 1.1, started side by side with CI. Each rebuilds the level
from the RTL: synthesis, the flow to the ECO's GDS, our own checks and the
whole sign-off run.

* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 71 min 43 s
  (``runs/signoff_clean_a259772.txt``).
* The release run, in a checkout inside the work area, where the locked
  limits lie beside it, with ``SIGNOFF_ARGS="--release -j 6"``, so that its
  sign-off run is ``signoff run signoff/lumbyn_gfp.toml --release -j 6``,
  took 70 min 57 s (``runs/signoff_release_a259772.txt``).

The two final DEFs are byte for byte the same, and the same as the DEF of an
earlier clean-checkout run of a259772 whose logs were lost when its machine
was shut down. The GDS bytes differ between clean builds; we did not look
into which bytes, since sign-off reads the DEF and the GDS of the same run
together. Commit a259772 changes nothing in the design or the flow after
496db12, the commit of run r11, so r11's layout is rebuilt as it was.

Our own checks on the clean-checkout run:

========================================  ====================================================
Check                                     Result
========================================  ====================================================
Hold list, each mode alone at FF          no endpoint under 10 ps in func, shift or capture
Feed points from the routed DEF           equal to ``signoff/power_sources.toml``
                                          (VDD 15 bumps at 75 points, VSS 18 at 90)
Scan flush, 16 chains                     pass, 17,034 flip-flops, longest chain 1,259
Four-state reset, synthesized and routed  pass
OCC pulses, synthesized and routed        pass
Workload on the routed netlist            pass, latency 11,315 ps
Clock report, extracted, SS and FF        clk_core 279.2 / 176.8 ps, skew 16.7 / 19.5 ps;
                                          clk_cli 241.4 / 146.6 ps, skew 6.6 / 6.8 ps
Utilization, SLVT, layers                 56.8%, 2.3% (1,743 of 77,317 cells),
                                          0 of 78,234 routed nets above M7
========================================  ====================================================

Both sign-off runs ended in SIGNOFF PASS. The clean-checkout run passed 28
checks, with lock, frozen, antenna, rebuilt, levels and faults not
applicable; its lock reads N/A because a checkout outside the work area has
no locked limits beside it. The release run passed 29 checks, with frozen,
antenna, rebuilt, levels and faults not applicable: its lock check compared
the locked limits (0 of 1 locked files missing or changed), and in both the
record check found all 18 figures within their tolerance of
``runs/signoff.csv``, which run r11 wrote.

Every figure in the README's targets table was compared with the release
run's report and our own checks above, and each is the same as in r11:

====================================  ==========================  ==========================
Figure                                r11 (commit 496db12)        r12 release run (a259772)
====================================  ==========================  ==========================
Worst setup (func and capture, SS)    +23.4 ps                    +23.4 ps
Worst hold (every mode, FF)           +16.0 ps                    +16.0 ps
Worst removal (shift, FF)             +29.3 ps                    +29.3 ps
Slew and load                         0 pins over                 0 pins over; worst 233.8 ps
Static drop, VDD and VSS              1.91% and 1.74%             1.91% and 1.74%
Power (workload, TT)                  71.4 mW                     71.4 mW
Clock latency and skew (sign-off)     322 ps and 24 ps            322 ps and 24 ps
Port skew, clock slew (sign-off)      13.7 ps, 32.1 ps            13.7 ps, 32.1 ps
Mutants caught, all and control       30 of 30, 20 of 20          30 of 30, 20 of 20
Coverage, lines and branches          99.6% and 98.5%             99.6% and 98.5%
Wire length, router violations        453,666 um, 0               453,666 um, 0
Die area                              32,575 um2                  32,575 um2 (goal at most 32,600)
====================================  ==========================  ==========================

The ring-port timing, the test-mode power, the drop studies and the drc
draws of run r11 were made on this same DEF and were not run again.

CI
--

``.ci/run`` on a third clean checkout of a259772, with an empty HOME, beside
the two runs above, took 9 min 26 s and returned 0. Its floorplan check
passed, its moved-pin fault run gave the expected failure on
``ring_out_data[3]``, the placed netlist was equivalent to the RTL, and the
early sign-off run ended in SIGNOFF PARTIAL, as it does on a placed design.

The block is released as 1.1 at commit a259772.
