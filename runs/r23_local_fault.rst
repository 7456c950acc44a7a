Release 2.1: Local Fault as a metal-only change on release 2.0
===============================================================

Release 2.1 sends Local Fault in place of idle blocks to a client whose hunt
is out of SYNC, or to every client while the core domain is in reset
(*Specification*, *Local Fault*). r23 makes the change on the final database
of release 2.0 (run r21, rebuilt byte for byte from commit 6e7b29c) with the
spare cells and the metal alone, and signs it off with the configuration
``signoff/lumbyn_gfp_lf.toml``. The RTL change is ``eco/lf/rtl.patch`` on a
copy of the frozen RTL (``make lf-src``, ``make lf-synth``), and the layout
change is ``make lf-eco``.

Flow
----

``make lf-eco`` runs four steps on release 2.0's ``6_final.odb``, each redone
when the content of its inputs changes.

1. ``flow/lf_map.tcl`` connects spare cells by a table of pins and nets,
   resolves every net that it takes from release 2.0 before the first change,
   checks that each used cell drives a load, removes the wires of every net
   whose pins changed, and writes the count by cell type and group before any
   routing (``runs/r23_map_count.txt``).
2. ``flow/lf_route.tcl`` reads the mapped DEF in a scratch session, turns the
   wires of every other net into special wires of the same net, which the
   routers take as fixed shapes, and routes the changed nets alone on M2 to
   M4 (global and detailed route, 8 threads).
3. ``flow/lf_splice.py`` takes the changed nets' routing from the scratch DEF
   into the mapped DEF, after checking that their connections are the same.
4. The spliced DEF becomes the routing stage's database of the flow variant
   ``lf``, and the flow's own finishing steps write the final DEF, netlist,
   parasitics and GDS. The GDS is written again without dates.

The whole of ``make lf-eco`` takes about a minute, the detailed route 3 s.
Detailed routing ends with 0 violations.

Mapping
-------

==========  ====  ===  ===  ===  =====  ====  =====
Type        AO22  BUF  DFF  INV  NAND2  NOR2  Total
==========  ====  ===  ===  ===  =====  ====  =====
Used        11    8    10   6    2      5     42
Free after  31    34   32   36   40     37    210
==========  ====  ===  ===  ===  =====  ====  =====

The 42 TIELOx1 cells stay in place and still tie the unused inputs of their
groups, so 252 spare cells are free. The cells come from 22 groups, 34 of
them west of x = 65 um (groups 0, 2, 4, 6, 7, 8, 14, 15, 16, 22, 23, 24, 30
and 37), and the eight buffers from groups 18, 25, 26, 28, 33, 35, 36 and 38
between the hunt in the east and the west. The farthest load of a west cell
is 62 um away (the scan link from the second stage of client 3's pair), that
of a buffer 102 um.

100 nets change: 42 new nets, 36 nets of release 2.0 that gain or lose a pin
(the four ``in_sync`` sources and the core reset, three nets of the
encoder's slot bits, the two idle nets, the six TX register inputs, five clock
leaves, ten scan-enable nets and the five scan links that the pairs cut) and
the tie nets of the 22 groups, whose cells took inputs off them.

What failed on the way
----------------------

* The first mapping took the net that is high while the slot's client is
  between frames as the idle choice. A random simulation of the TX register's
  input cone on 4,096 uniform states had found it equal to "the block is the
  idle block", but sign-off's equiv and rtl checks failed on the six forced
  bits. A SAT counterexample gave client 3 between frames with a start entry
  at the head of its FIFO: the net is high for ordered sets and starts too.
  A search with biased states and a SAT proof of each survivor found that net
  AND TX bit 4 (type bit 2) and, arriving 180 ps earlier, the NOR of the
  inverse of that net and one more net of the block's mux.
* With bit 4 as the second term and the select gates spread over five groups,
  setup in func and capture missed by 0.8 ps at SS, from ``u_encoder.slot[0]``
  to ``u_encoder.tx_block[5]``: bit 4 arrives at 1.21 ns and four x1 gates on
  60 um of M2 to M4 followed it. The earlier net and the select gates in
  groups 4 and 6 beside the TX register gave the pass below.
* The first routing kept the scan-enable taps and chain links nearest each
  pair. Their old wires ran up to M7, and sign-off's frozen check saw V4 to M7
  change. Taps and links whose nets stay on M4 and below, with the flip-flop
  after each pair on the pair's own clock leaf, left V6 and above unchanged.
  With the flip-flop after a pair on a gated clock, hold on that scan link
  was 14.5 ps at FF; on the same leaf it is 21 ps or more.

Results
-------

Timing, power and layout before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From r23's sign-off run of ``signoff/lumbyn_gfp_lf.toml`` (``--record``,
``-j 8``, 50 min 55 s with other work beside it) and, for release 2.0, from
run r21.

==========================================  ==================  ==================
Figure                                      Release 2.0 (r21)   Release 2.1 (r23)
==========================================  ==================  ==================
Setup at SS, worst of every mode            +41.3 ps            +41.3 ps
Hold at FF, worst of every mode             +17.7 ps            +17.7 ps
Power at the workload                       37.29 mW            37.31 mW
Static drop, worst rail                     1.13%               1.13% (VSS)
Cells, utilization                          74,313, 58.8%       74,313, 58.8%
Latency, RTL / routed netlist               11,992 / 11,315 ps  11,992 / 11,295 ps
SLVT share                                  2.9%                2.9%
==========================================  ==================  ==================

The power of release 2.1 is stores 19.09 mW, flip-flops 6.82, clock trees
6.57 and logic 4.83 (leakage 1.13 within them).

Sign-off checks
~~~~~~~~~~~~~~~

r23's run passed 29 checks and failed one, gatesim: the ``resets`` run from
the random start of seed 2 stopped on both netlists with "cli_tx client 0:
unexpected frame of 208 bytes, cut" at 24,845 ns, where the bench's new case
of ``rst_core_n`` alone in mid-traffic begins. Frozen: 0 cells added,
removed, resized or moved, base layers, placement, pins, pin order, outline
and V6 to M9 unchanged; ``nets_rerouted`` 100 against the goal of 105.
Equiv and rtl passed, crossings 20 of 20 with the five spare-cell
synchronizers, the rule-removed fault failed the bench as it must, LVS and
the default drc draw passed, coverage 100.0% of lines and 99.65% of branches
with the extra bench, mutants all caught.

r24 (``runs/r24_rebuild.rst``) rebuilt release 2.0 and the change from the
committed files in an empty build folder: the final DEF and GDS are r23's
byte for byte (GDS sha256 7528d8e5...). Sign-off's gatesim alone on that
layout (``--only gatesim``, its own ``--out``) passed 24 of 24 runs, the
``resets`` run from seed 2 among them, on both netlists. The bench that r23
ran was not kept, so this record cannot show whether it differed from the
committed bench patch; the cause of r23's failure is not established.

Our own checks (``make lf-checks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repeated in r24 with the same results:

* ``make lf-scan-check``: 16 chains flushed on the routed netlist, chain 13
  holds 1,034 flip-flops (1,024 before), chain 0 the longest at 1,273, chain
  15 unchanged. Its fault (a second stage wired to the first stage's D) was
  seen to fail.
* ``make lf-reset-check``: no X at the TX pins after reset on the RTL and on
  both netlists with clk_core running, and with clk_core stopped under
  ``rst_core_n`` on the RTL and, from power-up seeds 1 to 3, on both
  netlists. Its fault, release 2.0's netlist, fails because it sends idles.
  ``make lf-reset-check-stopped-x``, both netlists from all-X in four states
  with clk_core stopped, is a listed miss: X reaches the TX pins through the
  read-side clear of the egress FIFO, which holds on release 2.0 as well.
* ``make lf-gds-compare``: changed M1, V1, M2, V2, M3, V3, M4, V4, M5, V5
  and M6; every other layer, the instances and the cell definitions
  identical. Its fault, one inverter moved a site, was seen to fail.
* Reset and OCC checks on both netlists pass; netlist latency 11,295 ps,
  throughput 1,000 and 1,000.
* Clock report with the new sinks: clk_core insertion 312.6 / 193.3 ps and
  skew 31.7 / 22.6 ps, clk_cli 230.9 / 138.8 ps and 19.7 / 17.3 ps (SS / FF),
  456 ungated clk_cli sinks, the ten spare flip-flops among them.
* Hold list at FF, one mode a session: 0 endpoints under 10 ps in func,
  shift and capture.
* ``make lf-studies`` (r23): ring ports worst setup +3,864.8 ps and hold
  +32.8 ps; capture-mode exceptions only between asynchronous clocks.

drc draws
~~~~~~~~~

The default draw in r23's sign-off run and the draws of seeds 10, 3 and 1,
each with its own ``--out``, passed on r23's GDS. The draws of seeds 30,
39, 34, 2 and 4 were started on the same GDS and their results were lost
with the build folder, so they count as not run. Which of the 100
windows over the changed nets (``flow/report/eco_windows.py``) those draws
covered was not counted before the build folder was lost, and no draw
was repeated in r24.

Own equivalence run
~~~~~~~~~~~~~~~~~~~

The synthesis team's equivalence checker on the ECO netlist against the
patched RTL's synthesis did not finish inside the session that ran r23 (an
earlier run, on the first mapping, ended undecided). It counts as not run;
sign-off's equiv and rtl checks passed.

Misses and weaknesses found
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both netlists in four states from all-X with clk_core stopped: X at the
  TX pins (above).
* The locked part of the ``resets`` run fails on the RTL with Verilator
  seeds 4, 5, 6 and 8 (``+verilator+seed+N +verilator+rand+reset+2``): a
  frame cut by the clk_cli reset on client 0 is followed by a loss, and
  frames of 208 bytes on client 1 arrive where the bench expects them
  dropped. A probe of release 2.0's RTL with the locked bench gave the same
  failure with seed 4: a start block followed by an error block from the
  egress reader. Sign-off's seeds pass.
* Mask changes reach M1 to M6, not M2 to M4 alone: the rerouted nets lost
  their old wires on those layers.
