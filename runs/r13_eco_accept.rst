Functional ECO: exact frame acceptance
======================================

r13 takes the change of the deframer's acceptance (*Interface*, *Checks and
drops*) into the routed database of release 1.1 as an ECO, with
``make eco-accept``. The start is the final database that ``make`` rebuilds
for release 1.1: the final DEF of r12, md5 4e642143. The RTL, testbench and
model changes are patches in ``eco/accept/``, applied to a copy of the
sources under ``build/eco_accept/src``, and the release 1.1 files stay as they
are. The run used the build folder of r12's clean-checkout run, with the ECO
scripts of the work area at commit 798f336 and those that followed it.

The change
----------

The deframer counted the free words of a client after the claims of its
words in the two stages behind the type header, and asked for four words more
when one of those words belonged to the same client. The patch counts exactly
what those two words will still claim: the write-queue word claims
``wq_words``, and the word one stage earlier claims ``words_done`` unless it
finds the store full and is cut. A cut at either word applies the all-words
rule. The ``ck_need_near`` and ``ck_need_all_near`` registers go, 18 flip-flops
in all, and nothing else in the RTL changes function. The descriptor count is
written as a choice between the counts with and without the push, so that the
late accept only selects. The netlist step kept release 1.1's adder for it
all the same, since the function is the same (see below).

The first form of the patch put the ac word's cut decision in series with the
acceptance. On the routed design, with placement estimates, that path missed
by 330 ps. The second form, which the patch keeps, compares the free words
for each possible claim first and lets ``words_done`` pick the answer. It
missed by 290 ps before repair, on the same path from ``u_deframer.ac_tag``
through release 1.1's ``fill``/``words_done`` logic into the descriptor
counters.

The cone
--------

Synthesis of the patched RTL with the release settings gave 68,271 cells and
17,034 registers, against 68,859 and 17,052 for release 1.1. Synthesis moves
much of the netlist for a small change, so the ECO does not copy cones by
name. ``flow/eco_target.py`` gives the new netlist the layout's register cells,
scan inputs and enables, and scan outputs (2,456 test cells of the layout,
copied by name), and the router's netlist step then proves which nets of the
layout still carry the new netlist's signals:

.. code-block:: text

   [INFO ECO-0020] Of 68919 inputs of registers, blocks and output ports 16 get another signal.
     93 gates of the new netlist come, 0 signals are mended by a few gates, 44 inputs of gates move.
     The solver proved 5843 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 18 go, 0 change their kind
   [INFO ECO-0023] Of 174839 cells 100 go and 118 come; 16 pins of cells that stay change nets;
     226 nets have other pins.

The 18 registers that go are ``ck_need_near[8:0]`` and ``ck_need_all_near[8:0]``.
Their scan chains close around them: each successor's scan input takes the
removed flip-flop's own scan input, so no flip-flop is added and 18 leave the
chains (17,016 on the chains after the ECO).

Placement and repair
--------------------

Every cell of release 1.1 keeps its place. Fill is taken out within 2 um and
one row of the new cells, the old cells are locked, and only the new cells are
legalized (438 fill cells taken out over three rounds). Repair runs with
every old cell dont_touch. Repair also pushes neighbours aside, so after each
round every old cell is set back to its place before the new ones are
legalized again (61 and 6 cells).

=====================================  ===========  ===============  ===========
Step (placement estimates, SS, func)   WNS (ps)     Failing ends     Old cells
=====================================  ===========  ===============  ===========
After the netlist step                 -289.6       1,582            unchanged
New cells sized and buffered           -171.7       1,566            unchanged
Failing paths, threshold swaps         +11.6        0                1,784 swapped in place
Hold repair, new cells only            no miss      0                unchanged
=====================================  ===========  ===============  ===========

The late paths run from ``ac_tag`` and ``ac_new`` through release 1.1's fill
and ``words_done`` logic, the new acceptance gates and the old
``desc_count`` adder, in which the push enters at the carry-in. The netlist
step keeps both because their functions are unchanged. The second repair
opens only the 3,506 cells on paths that still fail and allows threshold
swaps (same footprint, no move), buffers, copies and pin swaps. It swapped
2,661 cells to a faster flavour, 1,784 of them cells of release 1.1.

Routing: the 239 nets at new cells lost their wires, besides those that the
netlist step and repair had changed, and the router ended with 0 violations
after five passes (180, 20, 3, 2, 0). A threshold swap keeps the footprint and
pin shapes, so the wires of swapped cells stay.

What failed on the way
----------------------

* The netlist step with the plain synthesized netlist would have turned 17,014
  scan flip-flops back into plain ones and re-wired the chains, and stopped on
  the dont_touch scan enable nets (ECO-0017). The target netlist with the
  layout's test structure cured both.
* Repair with every cell open resized 8,710 cells (34,055 with the footprint
  held), most of them far from the change, to gain slack that was not needed.
  Setting repair to new cells only left -166 to -185 ps.
* Taking out release 1.1's ``desc_count`` cone so that the netlist step would
  build the new one: -58 ps after repair, worse than the kept cone with
  threshold swaps.
* ``repair_design`` moved 3,875 old cells by up to a few sites. It is not run;
  slew at sign-off passes without it.

Frozen layout and figures
-------------------------

``signoff/lumbyn_gfp_eco_accept.toml`` holds ``[frozen]`` with the start DEF of
release 1.1 and keeps ports, pins, pin order, outline, placement and clock
tree. ``eco/frozen_except.py`` writes its table from the stage's list of
cells: the 18 registers (also the clock tree's only change), the 15 tie cells
without a load that r11 reported, and 83 gates and ties of the old acceptance
logic. The goals bound the frozen figures from the netlist step's counts.

=====================  ======  =====================================================
Figure                 Value   Bound and reason
=====================  ======  =====================================================
cells_moved            0       0, no cell of release 1.1 moves
cells_removed          116     120: the 100 cells that go, the 15 dead ties, 5 spare
cells_added            157     186: twice the 93 gates that come
cells_resized          1,784   2,000: threshold swaps on the failing paths
nets_rerouted          1,575   2,000: 226 nets with new pins, repair's nets and the
                               neighbours that the router moves
=====================  ======  =====================================================

The 15 tie cells came from the floorplan step of release 1.1: its tie repair
gave each of the 15 buffers on ``scan_out[0]`` to ``scan_out[14]`` a tie of its
own, and the scan output step then removed the buffers and left the ties
(``flow/dead_ties.tcl`` removes any tie without a load; on the release 1.1
database it removed exactly these 15, and a second call removed none).

Timing before and after
-----------------------

The ECO's sign-off run (``signoff run signoff/lumbyn_gfp_eco_accept.toml``,
groups logic, timing, layout and decks, ``-j 6``, report in
``build/signoff/lumbyn_gfp_eco_accept/``) against release 1.1's sign-off run
of r12, in ps:

==================  ==============  ==============
Check               Release 1.1     ECO (r13)
==================  ==============  ==============
Setup, func, SS     +23.4           +23.4
Setup, func, FF     +356.1          +355.9
Setup, shift, SS    +382.2          +382.2
Setup, shift, FF    +650.5          +650.5
Setup, capture, SS  +23.4           +23.4
Setup, capture, FF  +440.5          +416.6
Hold, func, SS      +41.8           +41.8
Hold, func, FF      +16.0           +16.0
Hold, shift, SS     +41.8           +41.8
Hold, shift, FF     +16.0           +16.0
Hold, capture, SS   +41.8           +41.8
Hold, capture, FF   +16.0           +16.0
==================  ==============  ==============

The worst setup path is still the counter increment in ``u_core_counters``.
The new acceptance path comes second, at +27.3 ps at SS into
``u_deframer.desc_count[1][5]``, and it is the worst path at FF in capture
(+416.6 ps). Power is 71.38 mW against 71.40, the drop 1.91% on VDD as
before, clock latency 322 ps and skew 24 ps as before, and the SLVT share
rose from 2.3% to 3.7% (2,899 of 77,358 cells) with the threshold swaps.

drc windows
-----------

``flow/report/eco_windows.py`` compares the final DEFs of release 1.1 and of
the ECO, and marks each 10 um window that holds a cell that was added or
changed (fill and threshold swaps included, 2,158 cells in 38 windows) or a
wire of a net whose routing differs (1,514 nets in 76 windows): 77 windows in
all. The sign-off run's default draw checked 18 of them. To pick further
seeds, we started draws of seeds 1 to 62 and stopped each once its 69 window
files were written, and chose a set that covers the rest. The chosen seeds
then ran in full, each ``signoff run signoff/lumbyn_gfp_eco_accept.toml
--only drc --seed N -j 3`` with its own ``--out build/signoff/drc_seed_N``:

=======  ==================  =========================  ======
Seed     New windows         ECO windows, new           Result
=======  ==================  =========================  ======
default  69                  18                         PASS
1        55                  23                         PASS
19       39                  12                         PASS
33       25                  7                          PASS
50       17                  5                          PASS
12       16                  3                          PASS
13       10                  1                          PASS
10       6                   1                          PASS
54       5                   1                          PASS
34       6                   1                          PASS
=======  ==================  =========================  ======

Each draw found 0 errors in the rules that it judges. Together the ten draws
checked 248 of the 345 windows and 72 of the 77 ECO windows. The other five,
(6,3), (7,2), (9,2), (10,2) and (15,4), lie over stores; in the 58 draws that
we looked at, the draw never took a window there. They hold no ECO cell, only
wires of two rerouted nets, ``net3651`` on M4 to M6 across the egress stores
and ``net2668`` on M6, and the deck has not checked them.

``flow/report/drc_windows.py`` places each window by the median centre of the
layers that its clip bounds. Its first form took every layer, and so put some
windows over a store into their neighbours (five draws showed two files on
one window); r11's count was made with that form.

Own checks
----------

Our own checks on the ECO's database and netlists:

========================================  ====================================================
Check                                     Result
========================================  ====================================================
Equivalence, ECO netlist and patched RTL  pass (``make equivalence`` with the ECO's synthesis)
Scan flush, 16 chains                     pass, 17,016 flip-flops (18 fewer)
Four-state reset, synthesized and routed  pass
OCC pulses, synthesized and routed        pass
Hold list, each mode alone at FF          no endpoint under 10 ps in func, shift or capture
Workload on the routed netlist            pass, latency 11,315 ps
Clock report, extracted, SS and FF        clk_core 279.2 / 176.8 ps, skew 16.7 / 19.5 ps;
                                          clk_cli 241.4 / 146.6 ps, skew 6.6 / 6.8 ps
Utilization, SLVT, layers                 56.8%, 3.7% (2,899 of 77,358 cells),
                                          0 of 78,291 routed nets above M7
GDS written without dates                 0 shape differences from the stream step's GDS;
                                          SHA-256 d067ab9b..., final DEF md5 f22a6e2a
========================================  ====================================================

The function checks on the patched RTL, testbench and model
(``--only design,bench,coverage,mutants``): twelve runs pass, lines 99.62%
(1,572 of 1,578), branches 98.49% (586 of 595), mutants 30 of 30 and 20 of
20 caught. The gate-level runs (``--only gatesim``) pass, 24 of 24, on the
synthesized netlist of the patched RTL and on the ECO's routed netlist. A
first version of the new cases left one control mutant alive
(``wq_valid`` stuck at 1). The case that now catches it pauses the line right
after the last word of a frame that meets a nearly full store, so that stale
copies of that word pass the ac stage during the pause: with the mutant they
open a false cut and the frame reaches the client cut short.

The new cases run inside ``+test=accept_edge``, since the sign-off bench takes
twelve runs at most. On the frozen RTL they fail at the ports, as they must:

.. code-block:: text

   [35693.900 ns] edge at ac exact: client word at ac, 21 free words, dropped
   ERROR at 35693.900 ns: edge at ac exact: planned client word at ac, 21 free words, taken
   ERROR at 35693.900 ns: counter 2 of client 0 went up by 11, expected 12
   ERROR at 36579.042 ns: cli_tx client 0: frame 100 arrived after 1 frames were lost, ...
   ERROR at 47845.900 ns: cut at ac exact: planned client word at ac, 40 free words under a cut, taken
   ERROR at 59421.900 ns: edge at wq exact: planned client word at wq, 21 free words, taken
   accept_edge      1.37 s  BENCH FAIL: watchdog

The probe that names the stage and the free words at each type header reads
the deframer's signals, so it is built only by ``tb/run_bench.sh``
(``DEFRAMER_PROBE``); the sign-off bench, which must not reach inside the
design, checks the counters and the frames at the client pins alone.
