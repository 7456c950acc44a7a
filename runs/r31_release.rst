Release 3.1: the clean-checkout run and the release run
========================================================

Both runs started together at 01:35 on clean clones of commit 28c6f6f, one
inside the work area and one outside it, while the main checkout ran the
release bench's resets seeds and drc seeds 1 and 2 on r30's layout.

* ``make signoff SIGNOFF_ARGS="--release -j 6"`` inside the work area took
  1 h 15 min 13 s and ended in SIGNOFF PASS with 30 checks passed: lock 3 of
  3, goals 5 of 5, faults 6 of 6 and record 18 of 18
  (``runs/signoff_release_28c6f6f.txt``).
* ``make signoff SIGNOFF_ARGS="-j 6"`` outside it was killed by the
  machine's out-of-memory handler after 1 h 12 min, when the sign-off
  command's own process held 9 GB beside the release run and the two drc
  seed runs. The 27 checks it had finished had passed, goals among them, and
  faults was running. Run again alone on the same clone at 02:55, beside
  CI on another clone, it took 1 h 18 min 23 s and ended in SIGNOFF PASS
  with 29 checks passed, faults 6 of 6 and record 18 of 18
  (``runs/signoff_clean_28c6f6f.txt``).

Both clones rebuilt r30's final DEF (md5 25587729) and GDS (SHA-256
317940bd...) byte for byte, and the own checks of both passed, the
routed-netlist latency among them: 12,116 ps under full load (``make
netlist-latency``). Sign-off's figures equal r30's: setup +36.3 ps at SS,
hold +18.3 ps at FF, 37.03 mW.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        18 of 18 items passed
  PASS  coverage     4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       6 of 6 items passed, 618 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lumbyn_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

In the release run the release bench alone covers 99.76% of lines and
98.61% of branches, and the mutant draw caught every mutant (100%, control
100%).

Beside the runs, on the layout of r30 in the main checkout (the same bytes):

* ``make resets-seeds``: seeds 1 to 8 pass with the new cases at the end of
  ``resets``.
* ``make gate-bench``: 12 of 12 runs pass.
* drc seeds 1 and 2, each with its own ``--out``: pass.
* ``.ci/run`` on a clean clone of 28c6f6f with an empty HOME, beside the
  second clean-checkout run: exit 0 in 29 min 10 s.

``make handoff`` on the release clone wrote the views from the final
database: the GDS's SHA-256 equals the release GDS, the LEF has 357 pins
with VDD and VSS on M8 and M9, and each mode's SDC was read back with 4
clocks.

Not run: the test-mode power and bump studies, ``make exceptions``, drc
seeds beyond 1 and 2, the resets run from further random starts on the
routed netlist, and the synthesis team's equivalence checker on the placed
netlist (CI runs it).
