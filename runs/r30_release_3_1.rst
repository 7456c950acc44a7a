Release 3.1: short frames at a word's end and starts after a refused entry
==========================================================================

Release 3.0 (commit 760f96a) had two faults that show at the ports.

The hunt marks the payload area of each client word for the deframer. For a
header found in the word in which it ends, release 3.0 marked the new
frame's area from its type header to lane 7, whatever its PLI. A frame of
PLI 4 to 6 whose header starts in lanes 5 to 7 of a word ends in the next
word, and the header behind it starts in lanes 5 to 7 of that word and is
checked only with the word after. Its first bytes were marked as area, so
the descrambler took them in and the next frame failed its tHEC. The area
now ends at the new frame's last byte when the frame ends in that word
(``new_ends`` in ``dmp_hunt``, the same condition that already placed the
frame's last-byte mark).

The parser ends a frame whose entry the crossing FIFO refused with an
errored entry at the client's next block. When that block was a start,
release 3.0 gave the block's one FIFO write to the abort and skipped the
start. After ``rst_core_n`` the builder reads nothing and the FIFO's clear
refuses entries, so a frame in progress always leaves such an abort, and a
start that was the client's first block once the FIFO opened lost its frame
without a count. A start that can begin a frame now writes its own entry in
that place: the builder ends an open frame as errored when a start reaches
it (``abort_open``, counted in ``map_drops``), and has already ended it
when the FIFO was cleared. Every leftover abort takes the path, so a start
inside a frame whose entry the FIFO refused begins a frame too. A start
inside a forwarded frame still loses its slot to that frame's cut, as in
release 3.0.

Bench cases
-----------

The cases are in ``bench/short_frames_starts.patch``, on release 3.0's
release bench. Each was run on release 3.0's RTL (``git archive 760f96a
rtl``) and on release 3.1's, with the same bench, in Verilator.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 3.0
     - Release 3.1
   * - 96 short frames (data PLI 4 to 11, ordered-set PLI 4 to 7) with the
       header in each lane 0 to 7, a frame of 80 payload bytes right behind,
       end of ``errors``
     - 12 following frames lost (lane 5 with PLI 4 to 6, lane 6 with PLI 4
       and 5, lane 7 with PLI 4; data and ordered-set), fail
     - pass
   * - 16 starts sampled 22.9 to 34.2 ns after ``rst_core_n`` rises, each the
       client's first block once its FIFO opens, lane 0 or 4, end of
       ``resets``
     - 16 of 16 not carried, fail
     - 16 of 16 carried, pass
   * - A start inside a frame whose entry the FIFO refused (clk_core
       stopped), each client, end of ``resets``
     - ``blk_errors`` +2, ``map_drops`` +1, ``map_frames`` +0, fail
     - +1, +1, +1, pass

The client slots stay empty while ``raw_hold`` is set and no raw block
waits, so that the start is the client's first block after the FIFO opens.
The reset episodes move the reset against the client's slots by 0.8 ns
steps, and a start is never driven before the bench's guard of 20 ns after
release, so the frame keeps the fate "must be carried". With the new cases
``errors`` ends at 97 us and ``resets`` at 63 us of simulated time (both
watchdogs are now 120 us).

Layout and sign-off checks
--------------------------

``make synth eco`` on the RTL of commit 26d73b3 (the same as the release
commit's) took about four minutes at four threads. Synthesis gave 58,436
cells. Sign-off's layout, timing and logic checks on the final database
(``--only`` with every such check, out folder ``layout_b``) passed 17 checks
and failed ``gatesim`` in ``resets``: that run read the bench patch before
its last change, in which a start could be driven before the bench's own
20 ns guard, and the bench failed on its check that the frame keeps the
fate "must be carried". With the start driven at the guard at the earliest,
``--only gatesim`` (out folder ``gatesim_b``) passed 24 of 24. The checks
that the two runs left out, but for those of the release (``--only
antenna,clocks,sdc,constrained,exceptions,levels``, out folder ``rest_b``),
passed: constrained, clocks, exceptions and sdc, with antenna and levels not
applicable. Lines of the three runs::

  PASS  crossings    20 of 20 items passed
  PASS  slack        69 of 69 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed (gatesim_b)
  figures: synth_cells=58436 die_area_um2=31240 power_mw=37.034
    setup_slack_ns=0.036307 hold_slack_ns=0.018303

Sign-off's function checks (``make function``, out folder ``function``)
passed: bench 18 of 18, coverage 100.0% of lines and 99.65% of branches with
the extra bench and 99.8% and 98.6% by the release bench alone, mutants 100%
(control 100%), and faults 6 of 6 (``parser_start_follow``,
``hunt_ahead_removed``, ``egress_wait_removed``, ``local_fault_removed``,
``short_area_to_lane7`` and ``abort_takes_start`` each fail the bench). The
twelve bench runs took 25.7 s of simulation together.

=========================================  ===================  ===================
Figure                                     Release 3.1 (r30)    Release 3.0 (r28)
=========================================  ===================  ===================
Setup at SS, worst mode                    +36.3 ps             +39.1 ps
Hold at FF, worst mode                     +18.3 ps             +17.4 ps
Power, sign-off workload                   37.03 mW             37.11 mW
Static drop, worst rail                    1.07%                0.85%
Cells synthesized, placed                  58,436, 73,874       57,921, 72,899
SLVT share                                 2.9%                 2.7%
clk_core insertion, skew (SS)              304.8, 28.2 ps       307.2, 28.6 ps
clk_cli insertion, skew (SS)               237.7, 18.9 ps       236.5, 18.8 ps
Ring ports, worst setup and hold           +3,810.1, +29.9 ps   +3,893.4, +31.7 ps
Latency, RTL and routed netlist            11,992, 12,116 ps    11,992, 11,295 ps
Longest scan chain                         1,268                1,268
Spare cells, groups                        294, 42              287, 41
=========================================  ===================  ===================

Our own checks on the final database passed: scan flush of 16,919
flip-flops (chain 0 the longest at 1,268), four-state reset and OCC pulses
on the synthesized and routed netlists, the design figures (no net above M7,
SLVT 2.9%), the clock report, the outline comparison with release 1.2's DEF
(die, core and store rows moved as in release 2.0, pins, ring pairs and
bump lattice the same), the power sources (the bump lattice file is
unchanged), the hold list of ``make eco`` (no endpoint under 10 ps in any
mode), the ring ports and the routed-netlist latency under full load
(12,116 ps). The synthesis team's equivalence checker gave EQUIVALENT on the
final netlist with scan_en at 0 (``make equivalence``, 14 s). The final DEF
has md5 25587729 and the GDS SHA-256
317940bdaa2ce4c153ff79cd87c4b6cca7c27bde3f840d7f38236bc217875fca.

The routed-netlist latency is 0.8 ns above release 3.0's, with the same
RTL latency. Its cause was not looked into; it stays 3.9 ns within the
16 ns limit.

The ``lumbyn_gfp`` rows of ``runs/signoff.csv`` were written from the
figures of the ``function``, ``layout_b`` and ``rest_b`` runs.

Not run
-------

* The release runs, at the time of this record.
* The test-mode power and bump studies, ``make exceptions`` (sign-off's
  exceptions check passed), drc seeds beyond the default draw, and the
  resets run from further random starts on the routed netlist.
* The synthesis team's equivalence checker on the placed netlist (CI runs it
  at placement).
