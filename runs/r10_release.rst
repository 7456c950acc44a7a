Release 1.0: the clean-checkout run and the release run
=======================================================

r10 is ``make signoff`` on a clean checkout of commit 7cc9d87, which rebuilds
the level from the RTL: synthesis, the flow to the ECO's GDS, our own checks
and the whole sign-off run. It was started with ``SIGNOFF_ARGS="--record -j 12"``,
so that the sign-off run wrote its figures to ``runs/signoff.csv``, and took
57 min 52 s in all.

The final DEF is byte for byte the DEF of run r09, so the flow repeats
exactly at its pinned thread count, and every figure of r09 holds for r10.

Our own checks on the rebuilt layout:

========================================  ====================================================
Check                                     Result
========================================  ====================================================
Hold list, each mode alone at FF          no endpoint under 10 ps in func, shift or capture
Feed points from the routed DEF           equal to ``signoff/power_sources.toml``
Scan flush, 16 chains                     pass, 17,034 flip-flops
Four-state reset, synthesized and routed  pass
OCC pulses, synthesized and routed        pass, 1 and 2 pulses, none in shift
Workload on the routed netlist            pass, latency 11,315 ps
Clock report, extracted, SS and FF        clk_core 285.1 / 180.2 ps, skew 19.8 / 18.2 ps;
                                          clk_cli 228.3 / 140.6 ps, skew 8.5 / 9.5 ps
Utilization, SLVT, layers                 56.9%, 3.3% of 77,725 cells, no signal net above M7
========================================  ====================================================

The sign-off run (``runs/signoff_clean_7cc9d87.txt``) ended in
``SIGNOFF PASS lumbyn_gfp: 27 passed``, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable. The lock reads N/A there because a
clean checkout outside the work area has no locked limits beside it to
compare; the release run below compares them.

The release run
---------------

``signoff run signoff/lumbyn_gfp.toml --release -j 12`` ran at commit
e20c123, which adds to 7cc9d87 only documents, pictures and the recorded
figures, on the same built design.

It took 41 min 44 s and ended in
``SIGNOFF PASS lumbyn_gfp: 29 passed``, with frozen, antenna, rebuilt, levels
and faults not applicable (``runs/signoff_release_e20c123.txt``). Here the
lock check compares the locked limits and passes, and the record check finds
every figure within 2% of the recorded ones. Its main figures:

====================================  ====================
Figure                                Release run
====================================  ====================
Worst setup (func and capture, SS)    +59.9 ps
Worst hold (every mode, FF)           +16.2 ps
Slew and load                         no pin over, every mode and corner
Static drop, VDD and VSS              1.67% and 1.77%
Power (workload, TT)                  72.0 mW
Clock latency and skew (sign-off)     333 ps and 28 ps
Mutants caught, all and control       30 of 30, 20 of 20
Coverage, lines and branches          99.6% and 98.5%
Die area                              32,575 um2 (goal at most 32,600)
====================================  ====================

The block is released as 1.0 at commit e20c123.
