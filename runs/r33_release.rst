Release 3.2: the clean-checkout run and the release run
========================================================

Both runs started together at 09:38 on clean clones of commit 031a1a0, one
inside the work area and one outside it, while the main checkout ran the
gate bench, the counter check, the equivalence checker on the placed
netlist (EQUIVALENT), the floorplan check on a bad input and the
routed-netlist latency again.

* ``make signoff SIGNOFF_ARGS="-j 6"`` outside the work area took
  1 h 53 min and ended in SIGNOFF PASS with 29 checks passed, faults 8 of 8
  and record 18 of 18 (``runs/signoff_clean_031a1a0.txt``).
* ``make signoff SIGNOFF_ARGS="--release -j 6"`` inside the work area was
  killed by the machine's out-of-memory handler after 1 h 35 min, while
  faults ran beside the other run. The 28 checks it had finished had passed:
  lock 3 of 3, goals 5 of 5, bench 18 of 18, gatesim 24 of 24, mutants and
  the layout, timing and logic checks (``runs/signoff_release_031a1a0.txt``).
  faults and record did not run in it. It was not started again.

Both clones rebuilt r32's final DEF (md5 f601cd1f) and GDS (SHA-256
87872a01...) byte for byte, and the own checks of both passed, the
routed-netlist latency among them: 11,596 ps under full load. Sign-off's
figures equal r32's: setup +27.3 ps at SS, hold +17.2 ps at FF, 37.01 mW.
The release run's bench noted that its twelve runs took 43 s in all beside
the other run (33.3 s in r32); the limit of 40 s is sign-off's note, not a
failed item.

Beside the runs, the main checkout passed the gate bench (12 of 12), the
counter check, ``make ci-equivalence`` (EQUIVALENT on the placed netlist)
and ``make floorplan-check-fault``. .ci/run on a clean clone was not run.
