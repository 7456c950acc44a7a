Release 2.2: the egress start fault, as a metal-only change on release 2.1
==========================================================================

Release 2.2 starts a frame toward a client only when its egress FIFO holds
the frame's end at the head or a second entry behind it (*Specification*,
*Egress start*). r26 makes the change on the final database of release 2.1
(rebuilt byte for byte from commit f078f07's files, DEF md5 a5a09d2d) with
spare cells and metal alone, and runs sign-off's layout and timing checks on
it with ``signoff/lumbyn_gfp_start.toml``. The RTL change is
``eco/start/rtl.patch``, applied after release 2.1's patches to a copy
(``make start-src``, ``make start-synth``), and the layout change is ``make
start-eco``.

The bound and START_ENTRIES
---------------------------

The interface now bounds one client's line words to two in consecutive
clk_core cycles and three in any eight. ``make port-search`` tries every
pattern within the bound over 22 cycles at every reader slot phase in a
cycle model of one store's port (``runs/r26_port_search.txt``). At most one
of any six consecutive reader slots of the client is lost. With one word
every cycle, which "any tag order" allowed, every slot after the first is.

From the reader's four-cycle path, the synchronizer and the output register,
a start at two entries covers one lost slot with 1.78 ns to spare and not
two, and a start at one entry covers none when the client's encoder slot is
early. ``START_ENTRIES`` is therefore 2, which the FIFO's own pointer
comparison gives, with no count.

Mapping and the decision
------------------------

The gate of client c is five x1 spare cells: an inverter of the head's
``sof`` (the output register holds QN only), a NAND of ``sof`` and ``eof``
inverted, a NAND of the FIFO's two two-bit pointer comparisons, a NOR of the
two NANDs (the wait) and a NOR of the wait and ``out_valid`` inverted, which
replaces ``out_valid`` at the slot-select AND3 of that client. The AND3 is
the encoder's term "FIFO c valid and slot c", ahead of the head-valid OR4, and
its output also drives the pop into the FIFO, as the plan asked.

Release 2.1's netlist has no single net for the whole pointer comparison:
synthesis split it into two AO33 cells per FIFO (bits 0 and 1, bits 2 and 3)
that feed the output register's load logic. We found them by listing every
net whose cone ends at the eight pointer registers, and ``make start-nets``
proves each by SAT against the registers with Yosys, and proves the gated
valid of release 2.2's netlist against ``out_valid and (more or not sof or
eof)``. Both proofs are seen to fail on a bad claim (``make
start-nets-fault``: a wrong function gives a SAT counterexample, a claim on
another client's net reaches leaves outside it).

==========  ===  =====  ====  =====
Type        INV  NAND2  NOR2  Total
==========  ===  =====  ====  =====
Used        4    8      8     20
Free after  32   32     29
==========  ===  =====  ====  =====

The 20 cells come from nine groups, all west of x = 65 um (7, 8, 14, 15, 16,
23, 24, 31 and 32), chosen by distance to each FIFO's flags, comparisons and
select gate. The farthest load is 53.9 um away (``spare_31_nor2`` to client
1's select gate); the groups near the select gates (x = 26 um, y = 50 um)
hold too few NOR2 cells for all four FIFOs. ``runs/r26_map_count.txt`` has
the count by cell and group.

``make start-map-timing`` times release 2.1's final database and the mapped
one alike at SS in func and capture, with every wire estimated from
placement (``runs/r26_map_timing.txt``). The worst path through a new cell
keeps 295.7 ps (``spare_7_nand2`` and ``spare_24_nor2``, client 3, into
``u_encoder.tx_block[58]``). In func the worst clk_cli setup stays at
147.7 ps and is not through the change. In capture the paths through the
new cells become clk_cli's worst, 295.7 ps against 386.4 ps before. The
estimate puts clk_core at -240.3 ps in func on both databases, which the
extracted sign-off timing does not (+41.3 ps), so only the comparison is
read from it.

The cells fit in spare groups within reach and clk_cli setup keeps far more
than the project's margin, so release 2.2 is metal-only. No AO22 and no
flip-flop is used, and no count comparison is needed.

Flow and layout
---------------

``make start-eco`` runs on release 2.1's ``6_final.odb`` the same four
steps as release 2.1 (``flow/start_map.tcl`` for the mapping, then release
2.1's routing, splice and load scripts), each redone when the content of
its inputs changes. It takes about two minutes. Detailed routing ends with
0 violations.

53 nets change: 20 new nets, 24 nets of release 2.1 that gain or lose a pin
(per FIFO the ``sof`` and ``eof`` flags, the two comparisons, ``out_valid``
inverted, and the ``out_valid`` net that leaves the select gate) and the tie
nets of the nine groups. They are routed on M2 to M4. The flag nets of the
output registers run to the slot multiplexer and the scan chain, and eight
of the 24 had wires up to M5, M6 or M7 (the ``sof`` and ``eof`` nets of all
four FIFOs and client 3's two comparisons). No equal net without such wires
carries these signals, so rerouting them removes wires on M5 to M7 too.
``make start-gds-compare`` finds M1 to M7 and V1 to V6 changed, 13 masks,
and every other layer, every placed instance and every cell definition
identical. V7, M8, V8, M9, V9 and the pad layer are unchanged.

Sign-off's layout and timing checks
-----------------------------------

``signoff run signoff/lumbyn_gfp_start.toml`` with ``--only`` on the layout,
timing, logic and goal checks, 8 threads (``--out build/signoff/start_a``),
before the bench and model patch was final: placement, size, structure,
frozen (11 of 11), equiv, crossings (20 of 20), parasitics, electrical,
slack (69 of 69), corners, routing, power, ir, exceptions, constrained and
clocks passed, and goals passed 7 of 10, the three bench figures being
outside that run. ``nets_rerouted`` is 53 of at most 56.

==========================================  ==================  ==================
Figure                                      Release 2.1 (r23)   Release 2.2 (r26)
==========================================  ==================  ==================
Setup at SS, worst of every mode            +41.3 ps            +41.3 ps
Hold at FF, worst of every mode             +17.7 ps            +18.0 ps
Power at the workload                       37.31 mW            37.32 mW
Static drop, worst rail                     1.13%               1.13%
Wire length                                 418,432 um          419,252 um
Synthesized cells of the patched RTL        58,488              58,485
Cells placed, added, removed, moved         74,313              74,313, 0, 0, 0
==========================================  ==================  ==================

What failed on the way
----------------------

* The first bench patch added the two directed cases as runs of their own.
  Sign-off allows twelve bench runs, so they run at the end of
  ``egress_burst`` instead, and ``+test=start_loss`` and
  ``+test=start_hold`` remain for our own runs.
* The loopback runs (``workload``, ``collisions`` and ``occ``) fed the line
  TX words back with up to four words of one client in eight cycles, beyond
  the bound, in runs that carry must-carry frames. The bench now passes the
  loopback through a per-client interleaver that keeps each client within
  the bound, as the ODTU multiplexer does, and the bound monitor checks the
  line RX pins.
* ``make start-checks`` first passed release 2.2's source folder to release
  2.1's reset check, whose own source target then wrote release 2.1's
  sources there. The four-state RTL run and the netlist latency of that
  attempt are void, and both were run again.

Function
--------

``make start-function`` (sign-off's lock, design, bench, coverage, mutants
and faults on ``signoff/lumbyn_gfp_start.toml``): lock 2 of 2, design 14 of
14, bench 18 of 18 with the two directed cases at the end of
``egress_burst`` passing at every shift, coverage by the design's own bench
alone 99.6% of lines and 98.4% of branches, mutants passed. On release
2.1's RTL with the 2.2 bench, ``start_loss`` fails at shift 5 in a run of
its own and at shifts 4 and 5 inside ``egress_burst``, each time with a
frame cut after its first block, so ``egress_burst`` fails; ``start_hold``
passes on both RTLs at every shift. In ``start_hold`` on 2.2's RTL the
reader slot of the third entry's read is lost to the write backlog at every
shift (seen with probes in a development copy of the bench, not in the
patch), which is the longest hold that the bound allows. The twelve runs
took 33.0 s together on a loaded machine, under sign-off's 40 s.

The gate-level failure of r23
-----------------------------

r23's sign-off run once failed ``resets`` on the gate level ("cli_tx client
0: unexpected frame of 208 bytes, cut" at 24,845 ns). With sign-off's
gate-level build of release 2.1's routed netlist and release 2.1's bench
(``signoff run signoff/lumbyn_gfp_lf.toml --only gatesim``, which passed 24
of 24 again), we ran ``resets`` from the random starts of seeds 4 to 19.
Seeds 7, 10, 13, 14, 15, 17 and 19 passed. Seeds 5, 6, 8, 11, 12, 16 and 18
failed only for the model's gap after a flush ("frame ... arrived but must
be dropped" near 3 us). Seed 4 failed with the start fault at 1,316 ns, as
on the RTL, and seed 9 with the start fault at 24,852 ns (client 1, "frame
of 8 bytes, cut", a must-carry frame cut after its first block), in the
same stretch of the run as r23's failure. r23's own message, a 208-byte
frame that arrived unexpected and cut, did not come back, so its cause is
not established; the start fault is the likely one.

drc
---

The drc draws depend on the seed alone: seed 3 drew the same 66 windows on
release 2.2's layout as on release 2.1's. Of the draws known, seeds 3, 6, 12
and 15 together cover the 29 windows over the changed nets that
``flow/report/eco_windows.py`` finds between release 2.1's and 2.2's final
DEF. ``signoff run signoff/lumbyn_gfp_start.toml --only drc --seed N -j 3``,
each with its own ``--out``, passed for all four on release 2.2's GDS
(1,440 to 1,732 s each, beside other runs), with no marker in a judged rule.

====  ====================  ==============================
Seed  New windows (of 330)  New over the changed nets (29)
====  ====================  ==============================
3     66                    12
6     51                    10
12    31                    5
15    31                    2
All   179                   29
====  ====================  ==============================

Windows 9,10 and 14,10, over release 2.1's changed nets, were drawn by
none of 50 seeds (1 to 31 and 33 to 51; seeds 21 and above were started
only until their window files existed). Window 9,10 lies almost wholly
over an ingress store and 14,10 in part over one, and the draws rarely fall
there: 56 windows, most of them over the stores, were drawn by none of the
50.
