Release 3.2: ordered sets after a refused entry
===============================================

Release 3.1 (commit 28c6f6f) had one fault that shows at the ports.

The parser ends a frame whose entry the crossing FIFO refused with an
errored entry at the client's next block. Release 3.1 let a start that can
begin a frame write its own entry in that place, but an ordered-set block,
or an idle block due to forward the pending set, still gave its one FIFO
write to the abort, so the set was held as pending and forwarded at the
client's next idle block. After ``rst_core_n`` the builder reads nothing and
the FIFO's clear refuses entries, so a frame in progress always leaves such
an abort, and a set that was the client's first block once the FIFO opened
left on ``line_tx`` after a frame that the client started right behind it.
A block that forwards a set (``os_due`` in ``map_parser``) now writes the
set's entry in place of the abort: the builder ends an open frame when any
entry with ``sof`` reaches it (``abort_open``) and has already ended it at
a FIFO clear. A set whose entry the FIFO takes also clears the parser's
``open`` flag; without that, the client's next block wrote the abort after
the set, and the builder counted a second drop for the old frame (the
fault ``set_leaves_abort``). A set that the FIFO refuses leaves the abort
for the next block, as a refused start does.

Bench cases
-----------

The cases are in ``bench/reset_sets.patch``, at the end of ``resets``
(``run_set_slots``, also a run of its own, ``set_slots``). The line monitor
lists client 0's frames in the order they leave while ``watch_set`` holds
the set's bytes (9C 40 01 02, a sequence ordered set), and the set that
comes back through the loop is taken off ``cli_tx``. After each episode
``map_frames`` must be 2 and ``map_drops`` 0 (the counters restart with
the reset). Each was run on release 3.1's RTL (``git archive 28c6f6f rtl``)
and on release 3.2's, with the same bench, in Verilator.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 3.1
     - Release 3.2
   * - Client 0 inside a frame of 60 blocks when ``rst_core_n`` falls for
       300 ns, idles until 8 ns after the rise, empty slots, then the set
       (lane 0 or 4) as its first block once the FIFO opens, sampled
       22.9 to 33.1 ns after the rise, and a start in the next slot (16 cases)
     - 16 of 16 fail: the set after the frame
     - 16 of 16 in order, pass
   * - The same with one idle block between the set and the start, the set sampled
       22.9 to 28.3 ns after the rise (8 cases)
     - 8 of 8 in order
     - 8 of 8 in order, ``map_drops`` 0; with the ``open`` flag kept after
       the set, 8 of 8 fail with ``map_drops`` 1
   * - A frame of 40 blocks ends while ``rst_core_n`` is low; five idle
       blocks after its terminate the set meets the full FIFO and is held
       as pending; after the rise idles until 8 ns, empty slots, one idle
       block sampled 33.9 to 39.0 ns after the rise, then a start (8 cases)
     - 8 of 8 fail: the set after the frame
     - 8 of 8 in order, pass

Sign-off's gate-level bench runs ``resets`` from three random starts and
all ones on both netlists. In r32's first layout checks (out folder
``layout_c``) it failed from seed 3 on both netlists, and the RTL failed the
same way from seed 3: at 86,682 ns a reset episode of the new patch let
``rst_core_n`` fall at the very instant of a clk_cli edge, and the bench's
Local Fault check, which expects the response from the third clk_cli edge
after the fall, saw an idle block there. A fall on an edge is a race in
simulation; *Interface*, *Local Fault* allows the response one edge later
when the first synchronizer stage resolves late. The reset episodes of both
patches (``reset_start_episode`` of release 3.1, and the two new ones) now
let the pin fall only 20 ps or more away from a clk_cli edge, at the next
clk_core edge otherwise (``core_reset_fall``, which notes each move). The
RTL then passes ``resets`` from the default start, all ones and seeds 1 to
8, with 0 to 2 moves a run (none from seeds 2, 4 and 7).

Layout and sign-off checks
--------------------------

``make synth eco`` on the RTL of commit 86b8b18 took 6 min 41 s at four
threads. Synthesis gave 58,697 cells. Sign-off's layout, timing and logic
checks on the final database (``--only`` with every such check, out folder
``layout_c``) passed 21 checks, with antenna and levels not applicable, and
failed ``gatesim`` as above. With the final bench patch ``--only gatesim``
(out folder ``gatesim_c``) passed 24 of 24, the resets run from
seeds 1 to 3 and all ones on both netlists among them. Lines of the runs::

  PASS  crossings    20 of 20 items passed
  PASS  slack        69 of 69 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  gatesim      24 of 24 items passed (gatesim_c)
  figures: synth_cells=58697 die_area_um2=31240 power_mw=37.011
    setup_slack_ns=0.027306 hold_slack_ns=0.01717

The worst setup path at SS is in func, from ``rst_core_n`` to a builder's
``committed`` register (+27.3 ps); capture's worst is +38.8 ps. The worst
hold at FF is +17.2 ps, in func and capture.

Sign-off's function checks on the final bench patch (``make function``, out
folder ``function``) passed: bench 18 of 18, coverage 100.0% of lines and
99.65% of branches with the extra bench and 99.9% and 99.1% by the release
bench alone, mutants 100% (control 100%), and faults 8 of 8
(``parser_start_follow``, ``hunt_ahead_removed``, ``egress_wait_removed``,
``local_fault_removed``, ``short_area_to_lane7``, ``abort_takes_start``,
``abort_takes_set`` and ``set_leaves_abort`` each fail the bench; the last
two fail ``resets`` with 24 and 8 errors). The twelve bench runs took
33.3 s of simulation together, beside the gate-level run. The run of
``function`` before the bench's last change (the reset fall away from
clk_cli edges) passed the same checks with the same coverage figures.

=========================================  ===================  ===================
Figure                                     Release 3.2 (r32)    Release 3.1 (r30)
=========================================  ===================  ===================
Setup at SS, worst mode                    +27.3 ps             +36.3 ps
Hold at FF, worst mode                     +17.2 ps             +18.3 ps
Power, sign-off workload                   37.01 mW             37.03 mW
Static drop, worst rail                    0.84%                1.07%
Cells synthesized, placed                  58,697, 75,252       58,436, 73,874
SLVT share                                 3.3%                 2.9%
clk_core insertion, skew (SS)              316.9, 31.9 ps       304.8, 28.2 ps
clk_cli insertion, skew (SS)               239.5, 22.9 ps       237.7, 18.9 ps
Ring ports, worst setup and hold           +3,864.6, +26.3 ps   +3,810.1, +29.9 ps
Latency, RTL and routed netlist            11,992, 11,596 ps    11,992, 12,116 ps
Longest scan chain                         1,257                1,268
Spare cells, groups                        294, 42              294, 42
=========================================  ===================  ===================

Our own checks on the final database passed: scan flush of 16,919
flip-flops (chain 0 the longest at 1,257), four-state reset and OCC pulses
on the synthesized and routed netlists, the design figures (no net above M7,
SLVT 3.3%), the clock report, the outline comparison with release 1.2's DEF
(die, core and store rows moved as in release 2.0, pins, ring pairs and
bump lattice the same), the power sources (the bump lattice file is
unchanged), the hold list of ``make eco`` (no endpoint under 10 ps in any
mode), the ring ports (``RING_SPEF`` from ``layout_c``) and the
routed-netlist latency under full load (11,596 ps with the final bench). The spare cells' file
of the floorplan step is byte for byte r30's. The synthesis team's
equivalence checker gave EQUIVALENT on the final netlist with scan_en at 0
(``make equivalence``). The final DEF has md5 f601cd1f and the GDS SHA-256
87872a012d35622ddf514490a9a138e298bd4a3bb76f5d7e7e605c6896e6cd63.

The routed-netlist latency was 12,116 ps when measured with the bench
before its last change, and 11,596 ps with the final bench on the same
netlist (``6_final.v`` byte for byte the same, ``make netlist-latency``
again, 3 min). The workload's traffic differed (client 0 sent 40 frames in
the first and 35 in the second), so that figure follows the bench's random
stream in the simulator of our own check. The RTL figure of sign-off's
bench stayed at 11,992 ps in both function runs. Release 3.0's 11,295 ps
and release 3.1's 12,116 ps came with different bench patches as well; no
run was made to show that this is the whole of their difference.

The clock insertion of clk_core at SS rose by 12.1 ps and setup fell by
9.0 ps against r30, both within their limits; the latest clk_core sink at
SS is now a store pin. Neither was looked into further.

The ``lumbyn_gfp`` rows of ``runs/signoff.csv`` were written from the
figures of the ``function`` and ``layout_c`` runs.

Not run
-------

* The release runs, at the time of this record.
* The test-mode power and bump studies, ``make exceptions`` (sign-off's
  exceptions check passed), drc seeds beyond the default draw, and the
  resets run from further random starts on the routed netlist.
* The synthesis team's equivalence checker on the placed netlist (CI runs it
  at placement).
