Integration notes
=================

Lumbyn-GFP is hardened as one flat block, ``lumbyn_gfp``, and the muxponder
places ten copies of it. Every copy has the same outline, pin order and clock
insertion, so a slice can take the place of any other. The *Specification* and the
*Interface* describe the design, and this note adds what the slice
integrator needs at the boundary.

Figures come from run r32, the routed layout of release 3.2, where a row
names its run. Figures of earlier runs name theirs.

Release history
---------------

Release 3.2
~~~~~~~~~~~

Release 3.2 is a new layout, made from synthesis of release 3.1's RTL with
one repair. It replaces every view of release 3.1.

* After ``rst_core_n``, an ordered set that is its client's first block once
  the client's crossing FIFO has opened is forwarded in its own block, ahead
  of a frame that the client starts after it, as *Interface*, *Ordered sets*
  and *Resets* state; so is a set held as pending at the client's first idle
  block once the FIFO has opened. Release 3.1 forwarded such a set at the
  client's next idle block, after that frame. The same holds after any other
  entry that the FIFO refused.
* The outline, the pins and their order, the bump lattice, the power grid
  and the spare cells (294 in 42 groups, at the same places, none in use)
  are those of release 3.1, but every other cell and wire is placed and
  routed anew, so every mask changes. Release 3.2's GDS has the SHA-256
  checksum
  ``87872a012d35622ddf514490a9a138e298bd4a3bb76f5d7e7e605c6896e6cd63``.
* The scan chains are stitched anew. Chain 0 is the longest at 1,257
  flip-flops, so the tester's shift count is 1,257 (1,268 in releases 3.0
  and 3.1).

Release 3.1
~~~~~~~~~~~

Release 3.1 is a new layout, made from synthesis of release 3.0's RTL with
two repairs. It replaces every view of release 3.0.

* A frame of PLI 4 to 6 whose core header starts in lanes 5 to 7 of a client
  word ends in the next word, and the following core header starts in lanes
  5 to 7 there. Release 3.0 descrambled that header's first bytes as
  payload, so the frame after the short one failed its tHEC and was dropped
  (``hec_errors`` and ``dmp_drops``). Release 3.1 carries it, as *Interface*,
  *Checks and drops* requires.
* After ``rst_core_n``, a start block that is its client's first block once
  the client's crossing FIFO has opened begins a frame that is carried, as
  *Interface*, *Resets* states. Release 3.0 discarded that frame without a
  count. A start inside a frame whose entry the FIFO refused now begins a
  frame too: the start counts one block error and the old frame one in
  ``map_drops``.
* The outline, the pins and their order, the bump lattice and the power grid
  are those of release 2.0, but every cell and wire is placed and routed
  anew, so every mask changes. Release 3.1's GDS had the SHA-256 checksum
  ``317940bdaa2ce4c153ff79cd87c4b6cca7c27bde3f840d7f38236bc217875fca``.
* The block holds 294 spare cells in 42 groups, none in use (see `Spare
  cells`_). The scan chains are stitched anew; chain 0 is still the longest
  at 1,268 flip-flops, so the tester's shift count stays 1,268.

Release 3.0
~~~~~~~~~~~

Release 3.0 is a new layout, made from synthesis of release 2.2's RTL with
three repairs. It replaces every view of release 2.2.

* The parser counts a lane 4 start block with a control code error as one
  block error and leaves the client between frames, and a start block inside
  a frame that loses its slot to the old frame's abort begins no frame, so
  the new frame's terminate counts as a second block error (*Interface*,
  *Errors*).
* The hunt passes each client word on as it comes. In releases 1.0 to 2.2 a
  client's last line word waited in the hunt for the client's next word, so a
  pause of the client's line words right after a frame's last word starved a
  cut-through frame, which reached the client ended by an error block, and
  held back a frame of up to 16 words. The client's ``in_sync`` now changes
  four clk_core edges after the word in which the deciding header ends
  (*Interface*, *Delineation*), and frames toward the client leave sooner by
  the gap between two of the client's words.
* The outline, the pins and their order, the bump lattice and the power grid
  are those of release 2.0, but every cell and wire is placed and routed
  anew, so every mask changes. Release 3.0's GDS has the SHA-256 checksum
  ``379612106d8158d5f5fd7b2d71b5d162e3c5d0d87b3481ac75271e7205ec8174``.
* The Local Fault flags of release 2.1 and the egress start gate of release
  2.2 are now RTL logic, and no spare cell is in use. The block holds 287
  spare cells in 41 groups (see `Spare cells`_).
* The scan chains are stitched anew. Chain 0 is the longest at 1,268
  flip-flops, so the tester shifts 1,268 cycles (release 2.2: 1,273), and
  chain 15 is unchanged (see `OCC programming`_).

Release 2.2
~~~~~~~~~~~

Release 2.2 removes a fault of releases 1.0 to 2.1: the encoder started a
frame toward a client with one egress FIFO entry in hand, so when the store's
write backlog held back the read of the next entry, the frame reached the
client pins cut with an error block although the line had not paused, and the
client's MAC counted a bad frame. It is a metal-only change on the routed
database of release 2.1, made with the spare cells (*Specification*, *Egress
start*). For the integrator the following changes.

* The ODTU multiplexer must keep each client's words on ``line_rx`` within
  the bound of *Interface*, *Line RX*: at most two words of one client in
  consecutive clk_core cycles and at most three in any eight. Its word
  interleave of the four tributaries does so. Beyond the bound a frame in
  progress toward that client may be ended with an error block.
* A frame starts toward a client only with its end or a second entry in the
  egress FIFO, so its first block may leave up to two client slots (12.4 ns)
  later than in release 2.1. The slots in between carry idle or Local Fault
  blocks, so the PCS deletes them as usual.
* No cell was added, removed, moved, resized or swapped, so every base layer
  of release 2.1 is kept. New wiring is on M2 to M4. Four flag nets of the
  FIFOs' output registers and one comparison net gain a load and are routed
  again, and their old wires ran up to M7, so M1 to M7 and V1 to V6 change,
  thirteen masks. V7, M8, V8, M9, V9 and the pad layer are unchanged, the
  power grid included (``make start-gds-compare``, run r26). No equal net
  without wires on M5 to M7 carries these signals.
* The ports, the pins and their order, the outline, the scan chains and the
  OCC programming are unchanged.
* 20 more spare cells are used, so 62 of the 294 are in use and 232 stay free
  (see `Spare cells`_).

The views of release 2.1 must be replaced by the set of release 2.2 as a
whole. Release 2.2's GDS has the SHA-256 checksum
``902fa2c70191407c705afa9f9ba8e35d5fc897e908e669ad057f3e9dd16a3d4d``.

Release 2.1
~~~~~~~~~~~

Release 2.1 sends Local Fault to a client whose line signal is lost, where
release 2.0 sent idle blocks (*Interface*, *Local Fault*). It is a metal-only
change on the routed database of release 2.0, made with the spare cells
(*Specification*, *Local Fault*). For the integrator the following changes.

* While a client's hunt is out of SYNC, or the clk_core domain is in reset,
  each block that would be an idle block reaches that client as a Local Fault
  block. The client PCS must delete surplus Local Fault blocks as it deletes
  idles.
* A change of a client's ``in_sync``, or a fall of ``rst_core_n``, reaches
  the client's idle slots at the pins within 7 clk_cli cycles (10.9 ns).
* ``rst_core_n`` must be held low while the line PLL is unlocked, because a
  clk_core that stops without a reset leaves the flags as they were (see
  `Resets`_).
* No cell was added, removed, moved, resized or swapped, so every base layer
  of release 2.0 is kept. New wiring is on M2 to M4, and some of the removed
  wires ran up to M6, so M1 to M6 and V1 to V5 change, eleven masks. V6,
  M7, V7, M8, V8, M9, V9 and the pad layer are unchanged, the power grid
  included, as the layer-by-layer comparison of the two GDS files shows
  (``make lf-gds-compare``, run r23).
* The ports, the pins and their order, the outline and the OCC programming
  are unchanged.
* Scan chain 13 grows from 1,024 to 1,034 flip-flops. Chain 0 stays the
  longest at 1,273, so the shift count is the same, and chain 15 is
  untouched.
* 42 of the 294 spare cells are used and 252 stay free (see `Spare cells`_).
  The ten spare flip-flops in use hang on clk_cli leaf nets of the existing
  tree, so clk_cli reaches 456 ungated flip-flops. Its insertion is 230.9 ps
  at SS and 138.8 ps at FF, and its skew 19.7 and 17.3 ps, against 230.9,
  138.7, 19.8 and 17.4 ps in release 2.0 (run r23). The other figures under
  `Clocks`_ are unchanged.

The views of release 2.0 must be replaced by the set of release 2.1 as a
whole. Release 2.1's GDS has the SHA-256 checksum
``7528d8e57a2c989e459ead08ed33af26b7fc13e3427bd2b20cba4f65cf85d8a9``.

A fault of releases 2.0 and 2.1 was found after release 2.1 was signed off:
the encoder starts a frame with one egress FIFO entry in hand (run r25).
Release 2.2 removes it.

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps the function of release 1.2 exactly and cuts its power with
clock gates in the RTL. For the integrator the following changes.

* The ports, the edge, layer and order of their pins, and the OCC
  programming are unchanged.
* The outline is sized again from release 2.0's own synthesis, so the die is
  smaller and every pin, store and bump has new coordinates (see `Outline`_
  and `Pins`_).
* 294 spare cells in 42 groups are placed for metal-only changes (see `Spare
  cells`_).
* Clock gates sit inside the block, ahead of most register banks and of each
  store's clock pin (*Specification*, *Clock gating*). The clock pins and
  their limits stay, and the skew now counts the gated sinks and the store
  pins (see `Clocks`_).
* The power is lower (see `Power`_).

The views of release 1.2 must be replaced by the set of release 2.0 as a
whole.

Release 1.2
~~~~~~~~~~~

Release 1.2 changed how the deframer accepts a frame (*Interface*, *Checks
and drops*), as a functional ECO on the routed database of release 1.1. At
the boundary nothing changed: the ports, pins, pin order, outline, clock
insertion points and store places were those of release 1.1, and the sign-off
check of the frozen layout confirmed it. 116 cells went, 157 were new, 1,784
took a faster threshold voltage in place, and no cell that was there before
moved (run r13). Its hand-off views came from the ECO's final database and
from the parasitics of the ECO's sign-off run
(``build/signoff/lumbyn_gfp_eco_accept/parasitics/``), so they replaced the
views of release 1.1 as a set. Release 1.2's GDS has the SHA-256 checksum
``d067ab9be79e4508f7b468a86ed6d2a04839433870502fbc20a79d594e406cb6``.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` (``HANDOFF_DIR``)
from the final database of the layout that ``make signoff`` builds, release
3.0's. The database, GDS, DEF, netlist and
parasitics are make variables (``FINAL_RESULTS``, ``FINAL_DB``, ``FINAL_GDS``,
``FINAL_DEF``, ``HANDOFF_NETLIST``, ``FINAL_SPEF_ss`` and ``FINAL_SPEF_ff``),
so the views can be written again from any routed run. The parasitics are
those that sign-off extracted, under ``build/signoff/lumbyn_gfp/parasitics/``
by default, so the sign-off run must come first. The target fails if any view
is missing or empty. It takes about two minutes, or one with ``-j4``.

The GDS is written without dates, so two builds of the same layout give the
same bytes and the integrator can check the hand-off by its checksum.
``make handoff`` writes ``lumbyn_gfp.gds.sha256`` beside it. The checksum of
each release is in `Release history`_.

==========================  ============================================================
File                        Contents
==========================  ============================================================
``lumbyn_gfp.gds``          Layout of the block
``lumbyn_gfp.lef``          Abstract with every signal pin, and VDD and VSS on M8 and M9
``lumbyn_gfp_ss.lib``       Timing view at SS (0.63 V, 100 C), mission mode
``lumbyn_gfp_ff.lib``       Timing view at FF, mission mode
``lumbyn_gfp.v``            Routed netlist with the scan chains stitched
``lumbyn_gfp_ss.spef``      Extracted parasitics at SS
``lumbyn_gfp_ff.spef``      Extracted parasitics at FF
``lumbyn_gfp_func.sdc``     Constraints of mission mode
``lumbyn_gfp_shift.sdc``    Constraints of scan shift
``lumbyn_gfp_capture.sdc``  Constraints of at-speed capture
==========================  ============================================================

The kit has no layout for ``fakeram_256x64``. The GDS therefore holds each of
the eight stores as an empty cell of that name, placed where the DEF has it,
and not even the store pins are drawn. The integrator must merge the top with
the same allowance, or put a real memory layout under that cell name.

The abstract is written from the routed database. The grid's pins sit on the
M9 straps only, so the script adds the M8 stripes of each supply to its pin
before writing, and the top can strap to either layer. It then checks that VDD
and VSS have shapes on M8 and M9 and that every signal port has a pin, and
fails otherwise.

Each timing view is written in a session of its own, with only that corner's
libraries and parasitics loaded. With both corners in one session, the fast
view would get the slow clock-to-output and hide hold misses at the top. The
views are written from the mission-mode SDC with its ``set_driving_cell``
lines taken out, so that the clock port's driver is left to the top instead
of being counted into every arc. A view holds nominal delays without the 5%
on-chip variation of our constraints, and the top applies its own derates.
The writer leaves out exceptions given with ``-to`` or ``-through``, so a view
can be slightly tighter than the block. Arcs through a store rest on its
typical-only view, so they are estimates. Shift and capture have no view of
their own. The top times them flat, with the netlist, the SPEF and the SDCs.

Both SPEF files are copies of one extraction. The kit's extraction rules hold
a single corner, so sign-off's SS, TT and FF parasitics are the same file, and
the corners differ only in the cell libraries.

Each SDC is written from the routed database after reading our constraints
for that mode, with the slow corner's parasitics loaded. It sources no file,
and it is read back into the hand-off netlist in a fresh session, which must
give four clocks and no message of an object that was not found. Port budgets
name a reference pin (``-reference_pin``, an OpenSTA option). This is the clock
pin of the register nearest the mean arrival of that clock, chosen at SS, so
a budget counts from the block's mean clock arrival rather than from the
clock port. A timer without that option needs the reference replaced by the
mean insertion delay as a clock latency.

Outline
-------

The die of release 2.0 is 216.270 x 144.450 um (31,240 um2), around a core
of 211.950 x 140.130 um that is inset 2.160 um on every side. Release 1.2 had a die of
220.968 x 147.420 um and a core of 216.648 x 143.100 um. The *Specification*,
*Floorplan*, derives the new figures.

The stores keep their rows, order and orientations. The ingress stores form
the row at the north core edge and the egress stores the row at the south
edge, in facing pairs around their pin channels. Along each row a store's
place is given by its left edge, counted from the core centre, which is now
at x = 108.135 um. The rows moved with the core, and each offset changed by
0.027 um.

==========  ===========  ==================  ==================
Store       Orientation  Release 2.0 (um)    Release 1.2 (um)
==========  ===========  ==================  ==================
u_ing[0]    FN           -54.459             -54.432
u_ing[1]    N            -23.739             -23.712
u_ing[2]    FN           +6.981              +7.008
u_ing[3]    N            +37.701             +37.728
u_egr[0]    S            -54.459             -54.432
u_egr[1]    FS           -23.739             -23.712
u_egr[2]    S            +6.981              +7.008
u_egr[3]    FS           +37.701             +37.728
==========  ===========  ==================  ==================

Orientations are those of the DEF, and each store is the macro
``u_ram`` under ``u_sram`` of its ``u_store`` (for example
``u_ing[0].u_store.u_sram.u_ram``). ``make outline-compare`` compares the
final DEF with that of release 1.2 and writes these figures, the bump lattice
and every pin's coordinates in both releases.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each bus runs in bit order, from south to north on the west and
east edges and from west to east on the north and south edges. Pins are
spread evenly on tracks, about 0.9 um apart on the west and east edges. Each
fast clock pin sits alone at the middle of its edge with its domain's reset
2.5 um south of it and at least 5 um of clearance to the buses.

Every slice shares this order, layer and offset for each pin. A slice next to
ours therefore meets the same pins at the same places, and the client PCS and
ODTU multiplexer connections of all ten slices look alike.

The slices stand in one column, so the ``ring_out`` pins on the south edge of
one slice face the ``ring_in`` pins on the north edge of the next. Each
``ring_out_valid`` and ``ring_out_data[i]`` pin is placed exactly below its
partner ``ring_in_valid`` or ``ring_in_data[i]``, at the same offset from the
west corner, on the same layer (M5) and with the same size. The ring therefore
crosses the channel between two slices, or an abutment, in 17 straight
vertical wires and takes none of the channel's horizontal tracks. The channel
still carries the scan pins of the south edge and ``clk_ring``,
``rst_ring_n`` and ``ring_node_id`` of the north edge, which stay east of the
ring bus. The floorplan check that CI runs fails when a ring output's offset,
layer or size differs from its partner's, and ``make pin-table`` refuses to
write the table then.

Release 2.0 keeps every pin on its edge and layer and in its place in the
edge's order, and each ring output still stands below its ring input. The
edges are shorter, so 352 of the 355 pins have new coordinates. ``make
pin-table`` writes the tables below from the final DEF, and their first
heading names the die they were written on. They are regenerated from
release 2.0's final DEF, never edited by hand. The last table lists the ring
pairs.

.. include:: pins.rst

Spare cells
-----------

The block holds 294 spare cells for metal-only changes, 0.4% of its cells,
in 42 groups of seven. A group stands in one row and holds, from west to east,
one each of ``TIELOx1``, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AO22x1``,
``BUFx2`` and ``DFFHQNx1``, all RVT. The tie cell drives the group's net
``spare_<group>_low``, which holds every input of the other six cells, the
flip-flop's clock included, and their outputs are open. The spare flip-flops
are plain cells on no scan chain. The cells are named
``spare_<group>_<cell>``, where the cell is one of
``tie``, ``nand2``, ``nor2``, ``inv``, ``ao22``, ``buf`` and ``dff`` (for
example ``spare_17_ao22``). The netlist and the GDS contain them, so a
connectivity check of the top will see their open outputs. None is in use.

The groups are placed and fixed in the floorplan on a grid of ten rows, in
the middle of the gaps between tap cells and clear of the store rows, their
halos and channels. Beside the store rows a grid row has room only west and
east of the stores, so most groups sit in the middle band.

The table gives the location of each group's first cell, its tie cell, in die
coordinates (releases 3.1 and 3.2). The floorplan step writes every cell of every group,
with its master and orientation, to ``spare_cells.csv`` among the flow's
reports.

=====  =======  =======
Group  x (um)   y (um)
=====  =======  =======
0      13.230   9.180
1      175.662  9.180
2      13.230   23.220
3      175.662  23.220
4      13.230   37.260
5      175.662  37.260
6      13.230   51.300
7      38.178   51.300
8      63.126   51.300
9      88.074   51.300
10     113.022  51.300
11     137.970  51.300
12     162.918  51.300
13     187.866  51.300
14     13.230   65.340
15     38.178   65.340
16     63.126   65.340
17     88.074   65.340
18     113.022  65.340
19     137.970  65.340
20     162.918  65.340
21     187.866  65.340
22     13.230   79.110
23     38.178   79.110
24     63.126   79.110
25     88.074   79.110
26     113.022  79.110
27     137.970  79.110
28     162.918  79.110
29     187.866  79.110
30     13.230   93.150
31     38.178   93.150
32     63.126   93.150
33     88.074   93.150
34     113.022  93.150
35     162.918  93.150
36     187.866  93.150
37     13.230   107.190
38     175.662  107.190
39     13.230   121.230
40     175.662  121.230
41     13.230   135.270
=====  =======  =======

Clocks
------

Each fast clock enters through its OCC next to its pin and is then buffered
on M5 to M7. Most register banks hang below a clock gate that takes the place
of a leaf buffer, and each store's clock pin is driven by a gate of its own
beside it. Insertion runs from the clock pin through the OCC to every
flip-flop and store clock pin, and the neighbouring slices match it, so it
must stay within 350 ps. Skew is the spread of the late arrivals at every sink
of one domain, gated and ungated flip-flops and store clock pins alike, and
must stay within 80 ps. Release 1.2 counted only the flip-flops, none of which
were gated. ``make clock-report`` measures both in mission mode and in
capture, at SS and FF, from the routed database and the extracted parasitics
of each corner, without the on-chip variation derates. It reports the three
kinds of sink apart and fails when a figure over all of them is over its limit
or nothing was measured.

=========  ======  ======  ===========================  =========
Clock      Corner  Sinks   Insertion, latest sink (ps)  Skew (ps)
=========  ======  ======  ===========================  =========
clk_core   SS      13,655  316.9                        31.9
clk_core   FF      13,655  198.3                        28.7
clk_cli    SS      3,088   239.5                        22.9
clk_cli    FF      3,088   146.5                        20.6
=========  ======  ======  ===========================  =========

clk_core reaches 1,335 ungated and 12,312 gated flip-flops and the eight
store pins, and clk_cli 456 ungated and 2,632 gated flip-flops (run r32).
The latest sink of clk_core at SS is a store pin (316.9 ps, against 315.8 ps
for the latest gated flip-flop); at FF, and for clk_cli at both corners, it
is a gated flip-flop. The store pins of clk_core arrive at 272.0 to 316.9 ps
at SS and 164.3 to 187.7 ps at FF. The timing views of release 3.2 carry
these arrivals.

Capture gives the same figures as mission mode, because both use the fast leg
of the OCC. The clock pins were constrained as driven by a
``BUFx2_ASAP7_75t_R`` with a 5 fF load, so the top's tree must reach each pin
with at least that strength. clk_ring and clk_shift only have to meet hold,
and their insertion is not matched.

Resets
------

The block has three reset pins, one for each functional domain, and
``test_mode`` clears the OCCs as a fourth. Each reset pin is asserted
asynchronously and released through a synchronizer, so its domain leaves reset
at the second rising edge of its clock after the pin rises. In test mode the
synchronizers are bypassed and each pin drives its domain's reset directly,
so the tester holds the reset pins high unless it tests them.

==============  ===========  ============================================================
Reset           Domain       A reset of this domain alone
==============  ===========  ============================================================
``rst_cli_n``   clk_cli      The parser and encoder stop and ``cli_tx_valid`` is low.
                             Both crossing FIFOs of every client are cleared, so the
                             frames in flight are lost and the core side drops or ends
                             them. ``blk_errors`` is cleared.
``rst_core_n``  clk_core     Builders, stores, packer, hunt, deframer and reader restart
                             empty, and ``line_tx_valid`` is low. Credits and stored
                             frames are lost, every client returns to HUNT, and the
                             encoder ends its frame in progress with an error block.
                             Every client gets Local Fault blocks in place of idles
                             until its hunt is in SYNC again.
``rst_ring_n``  clk_ring     The node drops a packet in flight and its configuration
                             returns to every client enabled. Traffic runs on and the
                             counters keep their values.
``test_mode``   OCCs         While low, it clears each OCC's pulse counter and opens its
                             fast leg, so the block needs no edge of clk_shift.
==============  ===========  ============================================================

A counter read of a domain in reset is answered at once with the status bit.
*Interface*, *Resets* gives the outcome at every port and the first access
that is accepted after each reset.

``rst_core_n`` must be held low while the line PLL that gives clk_core is
unlocked. The encoder learns of a lost line from each client's ``in_sync``,
which needs clk_core edges to fall, and its flags have no reset. If clk_core
stops while ``rst_core_n`` stays high, the flags keep their last value and a
client that was in SYNC keeps getting idles. With ``rst_core_n`` low, the
core reset reaches the encoder without clk_core edges and every client gets
Local Fault blocks.

Power
-----

VDD and VSS reach the block on the M8 and M9 mesh of 2 um straps, 8 um apart
for each rail, and the top connects to its M9 straps. The IR analysis assumes
bumps 40 um apart for each rail, each on a 16 um pad, on three rows shared by
both rails at the die's horizontal centre line and 40 um above and below it.
Along a row VDD and VSS alternate every 20 um, which gives VDD 15 bumps and
VSS 18. Each bump feeds the strap of its rail under its pad. The package
budget is 3% of drop on each rail, and a top's own drop adds to the block's.

The lattice moves with the die. Its pitch, its pads and its place against the
die centre are those of release 1.2, and so are the M9 straps. On release
2.0's die the centre is at (108.135, 72.225) um, and the bumps stand on these
columns and rows (runs r18 and r21, ``make outline-compare``).

====  ==================================================  =======================
Rail  Columns, x (um)                                     Rows, y (um)
====  ==================================================  =======================
VDD   28.135, 68.135, 108.135, 148.135, 188.135           32.225, 72.225, 112.225
VSS   8.135, 48.135, 88.135, 128.135, 168.135, 208.135    32.225, 72.225, 112.225
====  ==================================================  =======================

Against release 1.2 every column moved 2.349 um west and every row 1.485 um
south.

Release 2.0 draws less power than release 1.2, because most register banks
and every store are clocked only in cycles in which they may be written or
accessed (*Specification*, *Clock gating*). On its layout (run r21) the block
draws, by mode:

.. table:: Release 2.0

   ==================  ==========  ====================  ==========================================
   Mode                Power (mW)  Static drop           Source
   ==================  ==========  ====================  ==========================================
   func                37.3        VDD 0.77%, VSS 1.13%  sign-off run of r21, workload at TT
   shift               22.4        VDD 0.56%, VSS 0.61%  estimate, ``make test-power``, run r21
   capture             30.7        VDD 0.80%, VSS 0.93%  estimate, ``make test-power``, run r21
   func, stores 1.5    30.2        VDD 0.77%, VSS 1.11%  estimate, ``make ir-stores``, run r21
   ==================  ==========  ====================  ==========================================

Of the 37.3 mW in func, the stores take 19.1 (12.0 of it the specification's
1.5 mW for each store), the flip-flops 6.8, the clock trees 6.6 and the logic
4.8, and leakage is 1.1 of that total. In shift the gates are open, so every
flip-flop is clocked as in release 1.2: of the 22.4 mW, the stores take 15.2,
the flip-flops 3.6 and the clock trees 1.8. One capture of two pulses on each
OCC, counted over its 4.128 ns window as if sustained, draws 30.7 mW: stores
19.1, flip-flops 4.5, clock trees 3.7, logic 3.4. Run r21 took its routed
netlist through the simulator and its activity to the layout, TT
parasitics, port loads and store view of its sign-off run, as described
under *Test modes* below.

With the bump lattice shifted against the die (``make ir-offsets``, run r21,
dx of 0, 10, 20 and 30 um and dy of 0, 10, 16, 20, 24 and 30 um; at dy 16 and
24 um a bump row just meets the die edge), the worst drop at 37.3 mW is 1.06%
on VDD (dx 30, dy 10 um) and 1.23% on VSS (dx 10, dy 30 um), against 0.77% and
1.13% at the release map. The top may place the column at any offset to the
bump grid. These are estimates from our own drop map with sign-off's layer
resistances; at the release map it gives sign-off's drop exactly.

The table below and the rest of this section are release 1.2's, measured on
the layout of release 1.1 in run r11.

.. table:: Release 1.2

   =========  ==========  ====================  ==========================================
   Mode       Power (mW)  Static drop           Source
   =========  ==========  ====================  ==========================================
   func       71.4        VDD 1.91%, VSS 1.74%  sign-off run of r11, workload at TT
   shift      21.9        VDD 0.58%, VSS 0.53%  estimate, ``make test-power`` on r11
   capture    44.0        VDD 1.19%, VSS 0.99%  estimate, ``make test-power`` on r11
   =========  ==========  ====================  ==========================================

The mission-mode figures are sign-off's. Of the 71.4 mW, the stores take
36.1, the flip-flops 21.2, the clock trees 8.4 and the logic 5.7, and leakage
is 1.1 of that total. The drop maps of both rails for release 1.2 are in
``doc/images/ir_drop_vdd.png`` and ``ir_drop_vss.png``.

The stores count more than the specification's 1.5 mW each. Each store's
Liberty view gives its clock-pin energy at the store clock, 3.0 mW at TT, and
sign-off adds the specification's 1.5 mW for every store (``power.macro_mw``)
on top, so each store counts 4.5 mW. The drop is therefore pessimistic for a
memory that draws what the specification allows. With every store at
exactly 1.5 mW the block draws 47.3 mW, and our drop map (``make ir-stores``)
gives 1.44% on VDD and 1.55% on VSS. This is an estimate from our own script
with sign-off's feed points and layer resistances, not a sign-off figure.

Test modes
~~~~~~~~~~

The test-mode figures are estimates from our own scripts, not sign-off
figures. ``make test-power`` simulates the routed netlist of r11 and takes the
activity to sign-off's layout and TT parasitics, with the same store view and
the same 1.5 mW added for each store. Our drop map then uses sign-off's feed
points and layer resistances, and on the mission-mode power table it gives
sign-off's drop exactly.

For shift, random patterns are shifted through all 16 chains at once at
10 ns with ``scan_en`` and ``test_mode`` high. The power is averaged over 400
shift cycles after 1,600 cycles have filled every chain. clk_core and
clk_cli keep running and the OCCs block them, as on a tester. Of the 21.9 mW,
12.0 is the fixed figure of the stores, and the flip-flops take 3.7.

For capture, random data is shifted in, both OCCs are programmed for two
pulses, and ``scan_en`` falls. The activity is taken from the first pulse at
an OCC output to one clk_core period after the last pulse (4.1 ns), and the
energy in that window is counted as if it were sustained. Of the 44.0 mW, the
stores take 23.8, the flip-flops 11.8, the clock trees 4.3 and the logic 4.2.
The two OCCs pulse about 1.6 ns apart, so the window holds gaps. A window
of 2.8 ns around the two clk_core pulses alone holds at most the same energy,
so it would read at most 64 mW, still below the mission-mode 71.4 mW, whose
drop stays under 2% on each rail. The tester may therefore pulse clk_core and
clk_cli in the same capture.

Bumps across the column
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's slices, stacked at 147.42 um, meet a 40 um bump grid at
different vertical offsets, and the top may place the column at any horizontal offset. ``make
ir-offsets`` shifts the whole bump lattice of the map above by dx and dy and
runs our drop map for each case. Bumps whose pad would cross the die edge are
left out, and each bump still feeds one strap of its rail at five points, so
each case is an upper bound. The 14 and 26 um rows are the offsets at which a
bump row just fails to fit on the die.

=======  ============  ============  ============  ============
dy (um)  dx = 0 um     dx = 10 um    dx = 20 um    dx = 30 um  
=======  ============  ============  ============  ============
0        1.91 / 1.74   1.92 / 1.74   1.92 / 1.70   1.92 / 1.71
10       2.45 / 1.71   2.45 / 1.75   2.44 / 1.74   2.46 / 1.71
14       2.43 / 2.04   2.43 / 2.07   2.43 / 2.06   2.44 / 2.05
20       1.78 / 1.66   1.81 / 1.66   1.83 / 1.63   1.80 / 1.63
26       2.03 / 1.87   2.03 / 1.86   2.02 / 1.79   2.03 / 1.83
30       1.85 / 1.84   1.85 / 1.82   1.85 / 1.76   1.85 / 1.80
=======  ============  ============  ============  ============

Each entry gives the drop on VDD and VSS in percent at 71.4 mW, with the
stores counted as sign-off counts them. The worst case is 2.46% on VDD (dx 30,
dy 10 um), where the bottom bump row has just left the die and the clock
buffers along the south edge are fed from the row 37 um above them. The worst on VSS is
2.07% (dx 10, dy 14 um). Every case stays under 3%, so the top may place the
column at any offset to the bump grid, and no slice pitch has to be a
multiple of 40 um. The package and the top are then left about 0.5 points of
the budget at the worst offset instead of 1.1 at the release map. These are
estimates from our own drop map with sign-off's layer resistances.

Port timing
-----------

Every input is constrained as driven by a ``BUFx2_ASAP7_75t_R``, and every
input and output carries 5 fF. The top must drive each input at least that
strongly and load each output with no more. Budgets are input and output
delays against the port's clock, counted from the block's mean clock arrival
(see *Views*), with 0 ps as the hold bound.

=================================  =====  ==========  =============  =================
Ports                              Edge   func clock  func budget    shift and capture
=================================  =====  ==========  =============  =================
``cli_rx_*``, ``cli_tx_*``         west   clk_cli     620 ps         5 ns on clk_shift
``line_rx_*``, ``line_tx_*``       east   clk_core    425 ps         5 ns on clk_shift
``ring_in_*``, ``ring_node_id``    north  clk_ring    3.6 ns         5 ns on clk_shift
``ring_out_*``                     south  clk_ring    3.6 ns         5 ns on clk_shift
``scan_out``                       south  clk_shift   5 ns           5 ns on clk_shift
``scan_in``                        south  clk_shift   static, 10 ns  5 ns on clk_shift
``rst_core_n``                     east   clk_core    one period     5 ns on clk_shift
``rst_cli_n``                      west   clk_cli     one period     5 ns on clk_shift
``rst_ring_n``                     north  clk_ring    one period     5 ns on clk_shift
``test_mode``, ``scan_en``         south  constant    held at 0      held by the mode
=================================  =====  ==========  =============  =================

In mission mode a reset pin has a bound of one period of its domain's clock
and no hold check, because only its synchronizer sees it. ``scan_in`` is
static there, bound to one shift period. In capture the tester sets the
inputs one clk_shift cycle ahead of the capture pulses and samples the
outputs one cycle after, so a path between a port and a fast clock gets the
10 ns shift period. ``test_mode`` and ``scan_en`` are held by case analysis in
every mode, so the tester must keep to the sequence below. ``scan_en`` has to
settle at every register within a shift period.

At each edge the integrator provides the following.

* On the west edge the client PCS launches and samples on clk_cli within the
  620 ps budget, with its clock edge at the block's mean register arrival.
* On the east edge the ODTU multiplexer does the same on clk_core within
  425 ps.
* On the north edge the previous ring node drives ``ring_in`` on clk_ring
  within 3.6 ns, and ``ring_node_id`` is tied to the slice's number. On the
  south edge the next node samples ``ring_out`` within 3.6 ns.
* The tester reaches the scan ports, ``scan_en``, ``test_mode`` and clk_shift
  on the south edge. In mission mode ``test_mode`` and ``scan_en`` are tied
  low and clk_shift may be held low.

OCC programming
---------------

Each fast clock has a one-bit count register in its OCC. A 0 gives one
capture pulse and a 1 gives two. The two count registers sit alone on scan
chain 15, in the RTL and in the netlist alike, in their true polarity.

::

    scan_in[15] -> u_occ_core count -> u_occ_cli count -> scan_out[15]

The other chains hold every other flip-flop, the ring domain's included,
except the spare flip-flops.
The tester shifts all chains together for as many cycles as the longest chain
has flip-flops (1,257 in release 3.2, chain 0, against 1,268 in releases 3.0
and 3.1 and 1,273 in releases 2.0 to 2.2). The other chain lengths come with the netlist. The last bit
shifted into chain 15
therefore lands in the core OCC and the bit before it in the client OCC, and
the earlier bits of chain 15 leave through ``scan_out[15]``. The count
registers load only while ``scan_en`` is high, so a clk_shift pulse in capture
leaves them alone.

=====  ===========  ========  ======================================================
Step   test_mode    scan_en   Tester action
=====  ===========  ========  ======================================================
1      rises        0         Enter test mode with both fast clocks running. Each
                              fast leg passes one more edge and then closes. Wait at
                              least two cycles of each fast clock.
2      1            rises     Shift with one clk_shift pulse per flip-flop of the
                              longest chain. No fast pulse reaches the design.
3      1            falls     Hold clk_shift low from the last shift edge, then lower
                              ``scan_en``.
4      1            0         Each OCC passes its pulses on the 4th (and 5th) rising
                              edge of its own clock after ``scan_en`` falls, or one
                              edge later if the fall meets an edge.
5      1            0         Optionally pulse clk_shift once to capture the ring
                              domain.
6      1            rises     Raise ``scan_en`` no sooner than 20 ns after it fell,
                              then unload while the next pattern shifts in (step 2).
7      falls        0         Leave test mode with ``scan_en`` low.
=====  ===========  ========  ======================================================

Both fast clocks must run through the capture, because each OCC's pulse
counter runs on its free fast clock. The count register is read in the fast
domain without a synchronizer, which is safe only because clk_shift stays low
from the last shift edge until ``scan_en`` rises again. ``test_mode`` may
change only while ``scan_en`` is low. The two OCCs see ``scan_en`` through
their own synchronizers, so their pulses are not aligned with each other.

==========  ========================  ========================  ==================
Pulses      Last bit into chain 15    Bit before it             Core, client count
==========  ========================  ========================  ==================
1 and 1     0                         0                         0, 0
1 and 2     0                         1                         0, 1
2 and 1     1                         0                         1, 0
2 and 2     1                         1                         1, 1
==========  ========================  ========================  ==================

For example, a launch-on-capture test of clk_core with one client pulse needs
two core pulses and one client pulse. With a longest chain of L flip-flops,
the tester drives ``scan_in[15]`` with 0 for the first L - 1 shift cycles and
1 for the last. The client count then holds 0 and the core count 1. Before the
first unload edge ``scan_out[15]`` shows the client count (0), and after one
shift edge the core count (1), which confirms the programming. After
``scan_en`` falls, clk_core reaches the design on its 4th and 5th edges and
clk_cli on its 4th edge alone.
