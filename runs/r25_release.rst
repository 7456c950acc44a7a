Release 2.1: the clean-checkout run and the release run
=======================================================

r25 is two runs of ``make signoff`` on clean checkouts of commit f078f07,
started together, each with an empty ``build/``. Each builds release 2.0's
final database from the frozen RTL, applies the metal-only change of
release 2.1 (``make lf-eco``), runs our own checks of it (``make
lf-checks``) and then the whole sign-off run of ``signoff/lumbyn_gfp_lf.toml``.
Two drc draws and a simulation ran beside them, so both took more than twice
the time of r22.

* The release run, in a checkout inside the work area, where the locked
  limits, testbench and model lie beside it, with ``SIGNOFF_ARGS="--release
  -j 6"``, took 2 h 21 min 47 s and ended in SIGNOFF PASS with 31 checks
  passed: lock 2 of 2, frozen 13 of 13, goals 10 of 10, the rule-removed
  fault failing the bench as it must, record 18 of 18 figures within
  tolerance of r23's (``runs/signoff_release_f078f07.txt``).
* The clean-checkout run, in a folder outside the work area, with
  ``SIGNOFF_ARGS="-j 6"``, took 2 h 18 min 32 s and ended in SIGNOFF PASS with
  30 checks passed, the lock not applicable there
  (``runs/signoff_clean_f078f07.txt``).

Both runs built release 2.0's final DEF of r21 again (md5 ab998dfa) and
release 2.1's final DEF and GDS of r23 byte for byte (DEF md5 a5a09d2d, GDS
SHA-256 7528d8e57a2c989e459ead08ed33af26b7fc13e3427bd2b20cba4f65cf85d8a9),
so the figures of r23 are those of the release. Both recorded setup
+41.3 ps at SS, hold +17.7 ps at FF and 37.31 mW. The gate-level simulation
passed 24 of 24 runs in both, the ``resets`` run from seed 2 among them,
which failed in r23.

=========================================  ==================  ==================================
Sign-off item                              r23                 r25 (both runs)
=========================================  ==================  ==================================
gatesim                                    23 of 24            24 of 24
nets rerouted (goal 105)                   100                 100
cells added, removed, resized, moved       0, 0, 0, 0          0, 0, 0, 0
static drop, VSS and VDD                   1.13% (VSS)         1.13% and 0.77%
coverage, lines and branches               100.0% and 99.65%   99.64% and 98.43%, by the locked
                                           with the extra      bench alone, which binds at a
                                           bench               release
mutants                                    all caught          30 of 30 and 20 of 20
=========================================  ==================  ==================================

Our own checks in the release run gave r23's results again:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Scan flush, 16 chains                       pass, 17,050 flip-flops on the chains; chain 0
                                            the longest at 1,273, chain 13 with the pairs
                                            1,034, chain 15 the two OCC counts
Four-state reset, both netlists             pass; with clk_core stopped under
                                            ``rst_core_n`` pass from power-up values
                                            (seeds 1 to 3)
GDS layers against release 2.0              pass: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5
                                            and M6 changed, every other layer, the
                                            instances and the cell definitions identical
OCC pulses, both netlists                   pass
Workload on the routed netlist              pass, latency 11,295 ps
Clock report, extracted, SS and FF          clk_core 312.6 / 193.3 ps, skew 31.7 / 22.6 ps;
                                            clk_cli 230.9 / 138.8 ps, skew 19.7 / 17.3 ps,
                                            456 ungated clk_cli sinks
Hold list, each mode and corner alone       no endpoint under 10 ps in func, shift or capture
==========================================  ==============================================

Hand-off views
--------------

``make handoff`` in the release run's checkout, after its sign-off run, wrote
the views of release 2.1 from the final database and sign-off's parasitics:
GDS (SHA-256 7528d8e5..., as above), LEF (357 pins, VDD and VSS on M8 and
M9), netlist, Liberty and SPEF at SS and FF (each Liberty view written in a
session with one corner loaded), and the SDC of each mode, each read back
into the netlist with its four clocks.

drc draws
---------

The default draw of both runs (the same 66 windows) and eight seed draws on
the same layout, rebuilt byte for byte in the main work area, ``signoff run
signoff/lumbyn_gfp_lf.toml --only drc --seed N -j 3``, each with its own
``--out``, passed with no error in a judged rule. The seed draws took 1,392
to 1,730 s each, beside the release runs and one another. The windows over
the changed nets are those that ``flow/report/eco_windows.py`` finds between
release 2.0's and 2.1's final DEF (100 of 330), and the windows of each draw
are those that ``flow/report/drc_windows.py`` reads from its window files.

====================  ====================  ==============================
Draw                  New windows (of 330)  New windows over changed nets
                                            (of 100)
====================  ====================  ==============================
default               66                    28
seed 10               49                    26
seed 3                37                    16
seed 1                27                    11
seed 2                14                    3
seed 30               16                    6
seed 4                10                    3
seed 39               12                    4
seed 34               9                     1
together              240                   98
====================  ====================  ==============================

Windows 9,10 and 14,10 over the changed nets were never drawn. To look for
a seed that draws them, draws of seeds 5 to 9 and 11 to 20 were started and
stopped once their window files were written; none of them holds either
window, so none was run to its end. Together with those, 266 of the 330
windows have been chosen by some draw. These repeat r23's draws, of which
only seeds 10, 3 and 1 had ended.

The resets run from random starts
---------------------------------

``make resets-seeds`` (release 2.0's RTL with the locked bench and model)
and ``make lf-resets-seeds`` (release 2.1's patched copies) build the bench
in Verilator and run ``resets`` with ``+verilator+rand+reset+2
+verilator+seed+N`` for seeds 1 to 8. Both fail, and are kept as a listed
miss:

::

  seed 1: BENCH PASS
  seed 2: BENCH PASS
  seed 3: BENCH PASS
  seed 4: BENCH FAIL: 4 errors ERROR at 1316.050 ns: cli_tx client 0: frame of 8 bytes, cut does not match frame 7 (139 bytes, fate 0), first difference at byte 8
  seed 5: BENCH FAIL: 2 errors ERROR at 3115.033 ns: line_tx client 1: frame 36 of 208 bytes arrived but must be dropped
  seed 6: BENCH FAIL: 2 errors ERROR at 3160.249 ns: line_tx client 1: frame 37 of 208 bytes arrived but must be dropped
  seed 7: BENCH PASS
  seed 8: BENCH FAIL: 2 errors ERROR at 3083.005 ns: line_tx client 1: frame 39 of 208 bytes arrived but must be dropped

Release 2.1 gives the same lines. Release 2.0 fails the same four seeds, not
seed 4 alone as r24's record says. The logs are the same with
``+verilator+rand+reset+0``, so the seed acts through the bench's traffic
(frame lengths, and so the queues of the client streams), not through the
registers' random starts. Waveforms of seeds 1, 4 and 5 show two causes.

The first error of seed 4, at 1,316 ns, comes 900 ns before the clk_cli
reset and is a design fault. Client 0's store held 16 of the 18 words of
frame 7, and the encoder sent the start block with one entry in the egress
FIFO. At client 0's next reader slot the store's write queue held two words
(``wr_backlog``), so the reader skipped the slot. The second entry was still
in the FIFO's pointer synchronizer at the encoder's next slot, and the
encoder sent an error block. The interface allows starvation only for a
pause of the line words longer than the head start, and there was none. The
plan's budget of the egress round trip assumes 2 entries in hand. On a copy
of the RTL, a start that also waits for a second entry or the frame's end
removed this error, and the 12 bench runs passed at their default seed. That
is an RTL change, so it is in neither release; the fault is listed in
``tb/pending``.

Seeds 5, 6 and 8, and seed 4 from 2,954 ns, fail on the locked model and
bench. The bench queues its early probe frame on client 1 to start at the
7th clk_cli edge after the reset and marks it to be dropped. The model's
client stream keeps the last terminate of the frames that the reset flushed,
and pads the gap after it, so the start went out at the 27th edge with seed
4, once the ingress FIFO had opened (at the 9th edge in seeds 1, 4 and 5).
The interface requires such a frame to be carried, and the RTL carries it,
but the bench keeps the fate it gave the frame when it queued it. The gap
left from the flush was 433, 320, 420 and 345 characters for seeds 1, 2, 3
and 7, and 501, 693, 750 and 660 for seeds 4, 5, 6 and 8, against about 474
that the reset and the 7 edges use up. With the model's gap cleared at the
flush, on a copy, seeds 5, 6 and 8 passed. The model and bench are locked,
so this is listed in ``tb/pending``; sign-off's seeds do not meet it.

Own equivalence run
-------------------

The synthesis team's equivalence checker, ``make equivalence
NETLIST=build/flow/results/asap7/lumbyn_gfp/lf/6_final.v
SYNTH_DIR=build/lf/synth EQUIVALENCE_DIR=build/lf/eqcheck`` on the main
work area's rebuild of the same layout, ended after 1,020 s with no answer
(exit 2, "no relation between the registers was found"), and suggested
naming the resets. A second run by hand, with the same job and
``rst_core_n``, ``rst_cli_n`` and ``rst_ring_n`` named as the reset for 4
cycles, used up its search budget at 2,190 s with no answer either. Both
count as not passed. The job file of the second run is not committed.
Sign-off's equiv and rtl checks passed in both runs of r25.

Not run
-------

A whole sign-off run with ``--record`` on this commit was not needed: the
record check of both runs passed against r23's figures. Neither cause above
was fixed, and no seed beyond 8 was run.
