Release 3.0: the clean-checkout run and the release run
========================================================

Both runs started together at 20:55 on clean clones of commit 760f96a, one
inside the work area and one outside it, while the main checkout ran the
gate bench, the equivalence checker and drc seeds.

* ``make signoff SIGNOFF_ARGS="--release -j 6"`` inside the work area took 1 h
  18 min 7 s and ended in SIGNOFF PASS with 30 checks passed: lock 3 of 3,
  goals 5 of 5, faults 4 of 4 and record 18 of 18
  (``runs/signoff_release_760f96a.txt``).
* ``make signoff SIGNOFF_ARGS="-j 6"`` outside it took 1 h 19 min 55 s and
  ended in SIGNOFF PASS with 29 checks passed
  (``runs/signoff_clean_760f96a.txt``).

Both rebuilt r28's final DEF (md5 d1c41f20) and GDS (SHA-256 37961210...)
byte for byte, and both runs' own checks passed, the routed-netlist latency
among them: 11,295 ps under full load (``make netlist-latency``). Sign-off's
figures equal r28's: setup +39.1 ps at SS, hold +17.4 ps at FF, 37.11 mW.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        18 of 18 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
          note: all: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  faults       4 of 4 items passed, 477 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lumbyn_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Coverage by the release bench alone is 99.64% of lines and 98.43% of
branches. The mutant draw caught every mutant, mutant 23 of r28 among them,
which the ingress FIFO capacity case added after r28 now catches.

Beside the runs, on the layout of r28 in the main checkout:

* ``make gate-bench``: the release bench with the clock-gate enable checks,
  12 of 12 runs pass.
* ``make resets-seeds``: seeds 1 to 8 pass.
* ``make ci-equivalence`` and ``make equivalence`` on the final netlist: the
  synthesis team's equivalence checker gives EQUIVALENT on both, with
  scan_en at 0, in 23 s and 20 s.
* drc seeds 1, 2, 3 and 4, each with its own ``--out``: pass.

``make handoff`` on the release clone wrote the views from the final
database: the GDS's SHA-256 equals the release GDS, the LEF has 357 pins
with VDD and VSS on M8 and M9, and each mode's SDC was read back with 4
clocks.

Not run: the test-mode power and bump studies, ``make exceptions``, drc
seeds beyond 1 to 4, and the resets run from further random starts on the
routed netlist.
