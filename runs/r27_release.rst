Release 2.2: the clean-checkout run and the release run
=======================================================

r27 is two runs of ``make signoff`` on clean checkouts of commit 2314336,
started together, each with an empty ``build/``. Each builds release 2.0's
final database from the frozen RTL, applies release 2.1's metal-only change
(``make lf-eco``) and release 2.2's (``make start-eco``), runs our own checks
of release 2.2 (``make start-checks``) and then the whole sign-off run of
``signoff/lumbyn_gfp_start.toml``. CI on a clean clone and a gate-level
simulation ran beside them.

* The release run, in a checkout inside the work area, where the locked
  limits, testbench and model lie beside it, with ``SIGNOFF_ARGS="--release
  -j 6"``, took 2 h 20 min 39 s and ended in SIGNOFF PASS with 31 checks passed: lock 2 of 2,
  frozen 11 of 11, goals 10 of 10 (nets rerouted 53 of at most 56, no cell
  added, removed, resized or moved), faults 2 of 2, record 18 of 18
  (``runs/signoff_release_2314336.txt``).
* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 2 h 21 min 28 s and ended in SIGNOFF PASS with 30 checks passed, the
  lock not applicable there
  (``runs/signoff_clean_2314336.txt``).

Both runs built release 2.0's final DEF again (md5 ab998dfa), release 2.1's
(md5 a5a09d2d) and release 2.2's final DEF and GDS of r26 byte for byte
(DEF md5 b87f3a72, GDS SHA-256
902fa2c70191407c705afa9f9ba8e35d5fc897e908e669ad057f3e9dd16a3d4d), so the
drc draws of r26 stand for the release GDS.

Both recorded setup +41.3 ps at SS, hold +18.0 ps at FF and 37.29 mW
(37.32 mW in r26's partial run, within the record's 2%). Gate-level
simulation passed 24 of 24 in both, ``resets`` from three random starts and
all ones and ``egress_burst`` with the directed start cases among them.
Coverage, mutants, rtl, slack, ir and the rest passed as in r26. Our own
checks in both runs (``make start-checks``) passed: the SAT proofs, the scan
flush with 17,050 flip-flops, the four-state TX check, the GDS layers
against release 2.1 (M1 to M7 and V1 to V6 changed), reset and OCC pulses,
and the workload on the routed netlist with a latency of 11,295 ps.

We did not run ``resets`` from further random starts on release 2.2's
routed netlist; the session's time did not allow it.

Hand-off views
--------------

``make handoff`` in the release checkout after its sign-off run wrote the
views from release 2.2's final database and the run's parasitics: the GDS's SHA-256 equals the release GDS, the LEF has 357 pins,
Liberty and SPEF are written per corner, each corner in a session of its
own, and the SDC of each mode was read back with 4 clocks. The views are
built files and are not committed.

