# Lumbyn-GFP

Lumbyn-GFP maps four 10GBASE-R clients into GFP-F frames for an ODU2 line and
back, with preamble and ordered-set transparency. It is one of ten slices of a
400G muxponder and is implemented flat on ASAP7 as the block `lumbyn_gfp`, with
eight `fakeram_256x64` frame stores, at 1.0625 GHz on the line side and
644.53125 MHz on the client side. Its register banks and store clocks are
gated in the RTL, a client whose line is out of SYNC gets Local Fault in
place of idles, and a frame toward a client starts only with its end or a
second entry in hand. Release 3.2 lays all of this out anew from synthesis,
with a start block or an ordered set written in place of an abort left over
from a refused entry. The specification is in
[doc/](doc/index.rst): the plan (`doc/plan.rst`), the interface document
(`doc/interface.rst`), the unit interfaces, the design review table and the
integration notes.

![Placed cells of lumbyn_gfp coloured by unit](doc/images/placement_units.png)

The picture shows the placed cells of release 3.2's layout (run r32)
coloured by unit (`make unit-picture`). The mapper runs west to east through
the north half and the middle band, from the parser in the west and the
ingress lanes around their stores to the packer in the north-east beside the
line pins. The demapper runs back from the cHEC hunt in the south-east beside
the line pins through the deframer in the east and the south middle to the
egress lanes, the encoder and the counters in the south-west. The magenta
marks are the 486 clock gates, each beside the bank that it clocks, and the
yellow marks the 42 groups of spare cells, none in use. The OCCs (red frames) sit beside the clock pins of their clocks. A
routed view on M7 is in `doc/images/routed.png` (`make picture`).

## Status

### Release 3.2: ordered sets after a refused entry

**Release 3.2 is commit 031a1a0. `make signoff` on a clean checkout of it
ended in SIGNOFF PASS with 29 checks passed, faults 8 of 8 and record 18 of
18 (run r33, `runs/r33_release.rst` and `runs/signoff_clean_031a1a0.txt`).
The release run, with the locked limits, testbench and model compared, was
killed for lack of memory during faults after 28 checks had passed, lock 3
of 3 and goals 5 of 5 among them (`runs/signoff_release_031a1a0.txt`); it
has not been run to its end, so the release is not yet signed off by a
release run.** Both clones rebuilt r32's final DEF and GDS byte for byte, so
the figures below, which come from r32 (`runs/r32_release_3_2.rst`) on the
files of commit 59483f1, are those of 031a1a0. The commits after 031a1a0
change the README and run records only.

Release 3.1's parser, after a frame entry that the crossing FIFO refused,
still wrote the leftover abort at the client's next block when that block
was an ordered set or an idle block due to forward the pending set, so the
set was held as pending and left at the client's next idle block. After
`rst_core_n` a set sampled once the client's FIFO had opened therefore left
on `line_tx` after a frame that the client started right behind it, against
*Interface*, *Ordered sets* and *Resets*. Release 3.2 writes the set's own
entry in that place, as it already did for a start; the builder ends the
open frame when any entry with `sof` reaches it, and has ended it at a FIFO
clear. The set's entry also clears the parser's record of the open frame, so
no abort follows it (*Specification*, unit interfaces, `map_parser`).

The repair is an RTL change, so release 3.2 is laid out anew from synthesis
with release 2.0's outline, pins, bump lattice and grid, and release 3.1's
spare cells in the same places (`make outline-compare` and `make
power-sources` pass). The testbench is the locked one with the patches of
releases 2.1, 2.2, 3.0, 3.1 and 3.2 (`make rel-src`).

| Target | Release 3.2 (run r32) | Release 3.1 (run r30) |
|---|---|---|
| Ordered set sampled 22.9 to 33.1 ns after `rst_core_n` rises as client 0's first block once its FIFO opens, lane 0 or 4, a start in the next slot (end of `resets`, 16 sets) | 16 of 16 on `line_tx` ahead of the frame, `map_frames` 2, `map_drops` 0 | 0 of 16: the set after the frame |
| The same with one idle block between the set and the start (8 sets) | 8 of 8 in order, `map_drops` 0 | 8 of 8 in order |
| Set held as pending at the full FIFO during the reset, idle block sampled 33.9 to 39.0 ns after the rise, then a start (8 sets) | 8 of 8 ahead of the frame | 0 of 8 |
| Power at most 50 mW | 37.01 mW | 37.03 mW |
| Setup at SS, every mode | +27.3 ps (func; capture +38.8 ps) | +36.3 ps |
| Hold at FF, every mode | +17.2 ps; no endpoint under 10 ps by our own timing (`make hold-list`) | +18.3 ps |
| Slew, port budgets, clock slew and port skew | pass | pass |
| Insertion at most 350 ps, skew at most 80 ps | clk_core 316.9/198.3 ps, skew 31.9/28.7 ps; clk_cli 239.5/146.5 ps, skew 22.9/20.6 ps (SS/FF, `make clock-report`) | 304.8/187.9, 28.2/21.1; 237.7/143.8, 18.9/17.5 |
| Throughput | 1,000 and 1,000 | the same |
| Latency at most 16 ns | 11,992 ps on the RTL, 11,596 ps on the routed netlist under full load (`make netlist-latency` with the final bench, r32 and r33); 12,116 ps on the same netlist with the bench before its last change | 11,992 / 12,116 ps |
| Ring ports | +3,864.6 ps setup, +26.3 ps hold at worst (`make ring-ports`) | +3,810.1 / +29.9 ps |
| SLVT at most 28% | 3.3% (2,491 of 75,252 cells) | 2.9% |
| Static drop at most 3% | 0.84% | 1.07% |
| Signals on M1 to M7 | no net above M7 | the same |
| Outline, pin order, ring pairs, store rows, bump lattice | die 216.270 x 144.450 um as release 2.0, `make outline-compare` passes | the same |
| Cells | 58,697 synthesized, 75,252 placed, 294 spare cells in 42 groups, none in use | 58,436, 73,874, the same spares |
| Scan | 16 chains, 16,919 flip-flops flushed (`make scan-check`), longest 1,257 | longest 1,268 |
| OCC pulses, four-state reset | pass on the synthesized and routed netlists | pass |
| Crossings, equivalence, rtl, lvs, drc | 20 of 20; pass; drc passes in the default draw | 20 of 20; pass; default draw and seeds 1 and 2 |
| The synthesis team's equivalence checker | EQUIVALENT on the final netlist, scan_en at 0 (`make equivalence`) | the same |
| Gate-level bench | 24 of 24 (out folder `gatesim_c`) | 24 of 24 |
| Function | bench 18 of 18; lines 100.0% and branches 99.65% with the extra bench, 99.9% and 99.1% by the release bench alone; mutants 100%; faults 8 of 8 | bench 18 of 18; 100.0%/99.65%, 99.8%/98.6% alone; mutants 100%; faults 6 of 6 |

Figures come from run r32 (`runs/r32_release_3_2.rst`): `make synth eco` on
the RTL of commit 86b8b18 (that of 59483f1), sign-off's function checks
(`make function`, out folder `function`), its layout, timing and logic
checks (`--only`, out folders `layout_c` and `gatesim_c`), and our own
checks (`make netlist-checks`, `make netlist-latency`, `make clock-report`,
`make outline-compare`, `make ring-ports`, `make equivalence` and the hold
list of `make eco`).

Closed for release 3.2:

- RTL: the parser's leftover abort gives way to a block that forwards an
  ordered set, and the set's entry ends the open frame.
- Bench patch `bench/reset_sets.patch`: the set cases at the end of
  `resets`, failing on release 3.1's RTL and passing on 3.2's; rst_core_n in
  the reset episodes of releases 3.1 and 3.2 falls 20 ps or more away from a
  clk_cli edge. Two faults, `abort_takes_set` (release 3.1's abort) and
  `set_leaves_abort` (the open frame kept after a set), fail the bench.
- The unit interfaces and the integration notes (release 3.2 entry, clock
  table, GDS checksum, shift count 1,257).
- The layout with the same outline, pins, bumps and spare cells, and the
  figures above.

Open:

- The release run of release 3.2 to its end (killed during faults in r33),
  and .ci/run on a clean clone of 031a1a0.
- Not run on release 3.2's layout: the test-mode power and bump studies
  (the integration notes keep release 2.0's, run r21), `make exceptions`
  (sign-off's exceptions check passes), drc seeds beyond the default draw,
  and the resets run from further random starts on the routed netlist.
- The specification's power by unit and gating duty are still release 2.0's
  estimates (runs r15 to r21).
- R = 10 in *Interface*, *Credits* is the longest rebuild seen under full
  load, not a proven limit; the bench's per-credit check holds it in every
  run.
- The routed-netlist latency follows the bench's random stream in the
  simulator of our own check: on the same netlist the bench before and
  after its last change gave 12,116 and 11,596 ps, with different workload
  traffic (40 and 35 frames of client 0), while the RTL figure stayed at
  11,992 ps. Release 3.1's rise of 0.8 ns over release 3.0's came with a
  bench patch too; that was not rerun to show it.

### Release 3.1: short frames at a word's end and starts after a refused entry

**Release 3.1 is commit 28c6f6f, signed off**; release 3.2 replaces it. The release run on a clean
checkout of 28c6f6f, with the locked limits, testbench and model compared,
ended in SIGNOFF PASS with 30 checks passed, lock 3 of 3, goals 5 of 5,
faults 6 of 6, mutants 100% and 18 of 18 recorded figures within tolerance
(run r31, `runs/r31_release.rst` and `runs/signoff_release_28c6f6f.txt`).
`make signoff` on a clean checkout of it ended in SIGNOFF PASS with 29
checks passed (`runs/signoff_clean_28c6f6f.txt`), in a second start after
the first was killed for lack of memory beside the release run. Both clones rebuilt r30's final DEF and GDS byte for byte, so
the figures below, which come from r30, are those of the release. The
commits after 28c6f6f change the README and run records only.

Release 3.0 had two faults that show at the ports. Its hunt marked the
payload area of a frame whose header ends in the current word up to lane 7
whatever the frame's PLI. A frame of PLI 4 to 6 whose header starts in lanes
5 to 7 ends in the next word, where the following header starts in lanes 5
to 7, so the descrambler took in that header's first bytes and the frame
behind the short one failed its tHEC (`hec_errors` and `dmp_drops`). Its
parser, after a frame entry that the crossing FIFO refused, wrote an abort
at the client's next block even when that block was a start, and skipped
the start. After `rst_core_n` a start that was the client's first block once
its FIFO opened thus lost its frame without a count, although *Interface*,
*Resets* carries a start sampled more than 20 ns after the pin rises.
Release 3.1 ends the new frame's marks at its last byte, and a start that
can begin a frame writes its own entry in place of the leftover abort (the
builder ends an open frame when a start reaches it, and has ended it at a
FIFO clear). A start inside a frame whose entry the FIFO refused now begins
a frame as well; a start inside a forwarded frame still loses its slot to
that frame's abort (*Interface*, *Errors* leaves both free).

Both repairs are RTL changes, so release 3.1 is laid out anew from
synthesis with release 2.0's outline, pins, bump lattice and grid (`make
outline-compare` and `make power-sources` pass). The testbench is the locked
one with the patches of releases 2.1, 2.2, 3.0 and 3.1 (`make rel-src`).

| Target | Release 3.1 (run r30) | Release 3.0 (run r28) |
|---|---|---|
| A short frame (data PLI 4 to 11, ordered-set PLI 4 to 7) with its header in each lane 0 to 7, a frame of 80 payload bytes right behind (end of `errors`, 96 cases) | all 96 following frames whole on `cli_tx`, `dmp_drops` +96, `hec_errors` +0 | 12 lost (lane 5 with PLI 4 to 6, lane 6 with PLI 4 or 5, lane 7 with PLI 4, data and ordered-set), `hec_errors` +12 |
| Start sampled 22.9 to 34.2 ns after `rst_core_n` rises as client 0's first block once its FIFO opens, lane 0 or 4 (end of `resets`, 16 starts) | 16 of 16 carried (`map_frames` 1) | 0 of 16 |
| Start inside a frame whose entry the FIFO refused, each client (end of `resets`) | `blk_errors` +1, `map_drops` +1, `map_frames` +1 | +2, +1, +0 |
| Power at most 50 mW | 37.03 mW | 37.11 mW |
| Setup at SS, every mode | +36.3 ps (func and capture) | +39.1 ps |
| Hold at FF, every mode | +18.3 ps; no endpoint under 10 ps by our own timing (`make hold-list`) | +17.4 ps |
| Slew, port budgets, clock slew and port skew | pass | pass |
| Insertion at most 350 ps, skew at most 80 ps | clk_core 304.8/187.9 ps, skew 28.2/21.1 ps; clk_cli 237.7/143.8 ps, skew 18.9/17.5 ps (SS/FF, `make clock-report`) | 307.2/187.1, 28.6/19.2; 236.5/141.3, 18.8/15.4 |
| Throughput | 1,000 and 1,000 | the same |
| Latency at most 16 ns | 11,992 ps on the RTL, 12,116 ps on the routed netlist under full load (`make netlist-latency`) | 11,992 / 11,295 ps |
| Ring ports | +3,810.1 ps setup, +29.9 ps hold at worst (`make ring-ports`) | +3,893.4 / +31.7 ps |
| SLVT at most 28% | 2.9% (2,159 of 73,874 cells) | 2.7% |
| Static drop at most 3% | 1.07% | 0.85% |
| Signals on M1 to M7 | no net above M7 | the same |
| Outline, pin order, ring pairs, store rows, bump lattice | die 216.270 x 144.450 um as release 2.0, `make outline-compare` passes | the same |
| Cells | 58,436 synthesized, 73,874 placed, 294 spare cells in 42 groups, none in use | 57,921, 72,899, 287 in 41 groups |
| Scan | 16 chains, 16,919 flip-flops flushed (`make scan-check`), longest 1,268 | the same |
| OCC pulses, four-state reset | pass on the synthesized and routed netlists | pass |
| Crossings, equivalence, rtl, lvs, drc | 20 of 20; pass; drc passes in the default draw and seeds 1 and 2 (r31) | the same |
| The synthesis team's equivalence checker | EQUIVALENT on the final netlist, scan_en at 0 (`make equivalence`) | EQUIVALENT on the placed and final netlists |
| Gate-level bench | 24 of 24 (out folder `gatesim_b`) | 24 of 24 |
| Function | bench 18 of 18; lines 100.0% and branches 99.65% with the extra bench, 99.8% and 98.6% by the release bench alone; mutants 100%; faults 6 of 6 | bench 18/18, mutants 100% (r29), faults 4/4 |

Figures come from run r30 (`runs/r30_release_3_1.rst`): `make synth eco` on
commit 5d9f441's files, sign-off's function checks (`make function`), its
layout, timing and logic checks (`--only`, out folders `layout_b`,
`gatesim_b` and `rest_b`), and our own checks (`make netlist-checks`, `make
netlist-latency`, `make clock-report`, `make outline-compare`, `make
ring-ports`, `make equivalence` and the hold list of `make eco`).

Closed for release 3.1:

- RTL: the hunt's payload-area marks and the parser's leftover abort.
- Bench patch `bench/short_frames_starts.patch`: the short-frame cases at
  the end of `errors` and the start cases at the end of `resets`, failing on
  release 3.0's RTL and passing on 3.1's; empty client slots (`raw_hold`).
  Two faults, `short_area_to_lane7` and `abort_takes_start`, each restoring
  release 3.0's behaviour, fail the bench.
- *Interface*, *Delineation*: which frames can fail their tHEC after SYNC
  (a frame checked before six bytes of payload areas from the PRESYNC
  header on).
- The specification's *Demapper*, the unit interfaces and the integration
  notes (release 3.1 entry, spare cells, clock table, GDS checksum).
- The layout with the same outline, pins and bumps, and the figures above.
- Release 3.1 at commit 28c6f6f: the release run SIGNOFF PASS with r30's DEF
  and GDS bytes (run r31); drc seeds 1 and 2 pass; resets seeds 1 to 8 and
  the gate bench pass; hand-off views from its database (GDS SHA-256 as in
  the integration notes, LEF with 357 pins).

Open:

- Not run on release 3.1's layout: the test-mode power and bump studies
  (the integration notes keep release 2.0's, run r21), `make exceptions`
  (sign-off's exceptions check passes), drc seeds beyond 1 and 2, and the
  resets run from further random starts on the routed netlist.
- The specification's power by unit and gating duty are still release 2.0's
  estimates (runs r15 to r21).
- R = 10 in *Interface*, *Credits* is the longest rebuild seen under full
  load, not a proven limit; the bench's per-credit check holds it in every
  run.

### Release 3.0: parser starts and the hunt's last word, laid out anew

**Release 3.0 is commit 760f96a, signed off.** `make signoff` on a clean
checkout of 760f96a ended in SIGNOFF PASS with 29 checks passed, and the
release run on another clean checkout of it, with the locked limits,
testbench and model compared, ended in SIGNOFF PASS with 30 checks passed,
lock 3 of 3, goals 5 of 5, faults 4 of 4, mutants 100% and 18 of 18
recorded figures within tolerance (run r29, `runs/signoff_clean_760f96a.txt`
and `runs/signoff_release_760f96a.txt`). Both rebuilt r28's final DEF and
GDS byte for byte, so the figures below, which come from r28 unless a row
names r29, are those of the release. The commits after 760f96a change
documents, the unit picture's legend and the run records only.

Release 2.2's parser set a client's in-frame state for every start block,
whether or not the start began a frame. A lane 4 start with a control code
error then counted two block errors (the idle after it counted as one inside
a frame), and a start inside a frame, which loses its slot to the old
frame's abort, left its frame neither carried nor counted. Release 2.2's hunt
passed each client word on only when the client's next word came, so a pause
right after a frame's last line word starved a cut-through frame (error
block at the client) and held back a frame of up to 16 words. Release 3.0
sets the in-frame state only for a start that begins a frame, and checks
the cHEC on the last three bytes of the previous word and all of the
current one, so each word leaves the hunt as it comes (*Specification*,
*Demapper*; *Interface*, *Errors* and *Delineation*).

The three repairs are RTL changes, so release 3.0 is laid out from
synthesis with release 2.2's RTL folded into `rtl/`: the outline, the pins,
the bump lattice and the grid of release 2.0 stay (`CORE_ROWS` and
`CORE_SITES`), and every cell and wire is new. The testbench is the locked
one with the patches of releases 2.1, 2.2 and 3.0 (`make rel-src`). The
metal-only stages of releases 2.1 and 2.2 (`eco/lf`, `eco/start`,
`flow/lf.mk`, `flow/start.mk`) stay in the tree and run at commit 2314336;
`make signoff` no longer uses them.

| Target | Release 3.0 (run r28) | Release 2.2 (runs r26, r27) |
|---|---|---|
| Lane 4 start with a code error, one client between frames | `blk_errors` +1, nothing else (end of `errors`, each of C0 to C3) | +2 |
| Start inside a frame, second start in lane 0 or 4, 0 to 50 data blocks after it | `blk_errors` +2, `map_drops` +1, `map_frames` +0 | +1, +1, +0 |
| Line pause of 1 us after a frame's last word, 800 to 807 and 64 to 71 payload bytes | 16 of 16 frames whole on `cli_tx` before the line goes on (end of `big_frames`) | 16 of 16 fail |
| Power at most 50 mW | 37.11 mW (stores 19.09, flip-flops 6.78, clock 6.51, logic 4.72, leakage 1.13 within them) | 37.32 mW |
| Setup at SS, every mode | +39.1 ps (func and capture) | +41.3 ps |
| Hold at FF, every mode | +17.4 ps; no endpoint under 10 ps by our own timing (`make hold-list`) | +18.0 ps |
| Slew, port budgets, clock slew and port skew | pass | pass |
| Insertion at most 350 ps, skew at most 80 ps | clk_core 307.2/187.1 ps, skew 28.6/19.2 ps; clk_cli 236.5/141.3 ps, skew 18.8/15.4 ps (SS/FF, `make clock-report`) | 312.6/193.3, 31.7/22.6; 230.9/138.8, 19.7/17.3 |
| Throughput | 1,000 and 1,000 | the same |
| Latency at most 16 ns | 11,992 ps on the RTL, 11,295 ps on the routed netlist under full load (`make netlist-latency`, r29) | 11,992 ps RTL, 11,295 ps routed |
| Ring ports | +3,893.4 ps setup, +31.7 ps hold at worst (`make ring-ports`) | +3,864.8 / +32.8 ps |
| SLVT at most 28% | 2.7% (1,993 of 72,899 cells) | 2.9% |
| Static drop at most 3% | 0.85% | 1.13% |
| Signals on M1 to M7 | no net above M7 | the same |
| Outline, pin order, ring pairs, store rows, bump lattice | die 216.270 x 144.450 um as release 2.0, `make outline-compare` passes | the same |
| Cells | 57,921 synthesized, 72,899 placed, 287 spare cells in 41 groups, none in use | 74,313 placed, 62 of 294 spares in use |
| Scan | 16 chains, 16,919 flip-flops flushed (`make scan-check`), longest 1,268 | longest 1,273 |
| OCC pulses, four-state reset | pass on the synthesized and routed netlists | pass |
| Crossings, equivalence, rtl, lvs, drc | 20 of 20; pass; drc passes in the default draw and seeds 1 to 4 | the same |
| The synthesis team's equivalence checker | EQUIVALENT on the placed and the final netlists, scan_en at 0 (`make equivalence`) | no answer on 2.1's |
| Gate-level bench | 24 of 24 | 24 of 24 |
| Function | bench 18 of 18 with a per-credit check; lines 100.0% and branches 99.65% with the extra bench, 99.64% and 98.43% by the release bench alone (r29); mutants 100% in r29 (96.7% in r28, before the FIFO capacity case); faults 4 of 4 | bench 18/18, 99.6%/98.4%, mutants pass, faults 2/2 |

Figures come from run r28: `make synth eco` on the commit that records r28,
sign-off's function checks (`make function`, out folder `function`), its
layout, timing and logic checks (`--only`, out folder `layout_a`), and our
own checks (`make netlist-checks`, `make clock-report`, `make
outline-compare`, `make hold-list`).

Closed for release 3.0:

- RTL: release 2.1's and 2.2's patches folded into `rtl/`, the parser's
  in-frame state, and the hunt's window and marks.
- Bench patch `bench/parser_hunt.patch`: the two parser cases at the end of
  `errors`, the line pause cases at the end of `big_frames`, both failing on
  release 2.2's RTL and passing on 3.0's; the Local Fault prediction with
  the hunt deciding at the word where a header ends; the locked case
  `pause_full` now expects the cut that the interface gives (`tb/pending`,
  row `bench:pause-full`); four faults, one for each change since release
  2.0, each failing the bench.
- Bench patch `bench/credit_bound.patch`: every line TX credit is checked
  against the bound of *Interface*, *Credits* (L = 2, R = 10) in every run,
  with 5 cycles or more to spare, and fails with `+credit_r=1`.
- The interface's *Errors* and *Delineation* (the `in_sync` timing from the
  pins), the specification's *Demapper*, *Local Fault* and *Floorplan*, the
  unit interfaces and the integration notes (release 3.0 entry, spare
  cells, scan shift count).
- The layout with the same outline, pins and bumps, and the figures above.

- Release 3.0 at commit 760f96a: both release runs SIGNOFF PASS with r28's
  DEF and GDS bytes (run r29), hand-off views from its database.
- Mutant 23 of sign-off's draw, which survived in r28 (bit 0 of the far
  write pointer of client 3's ingress FIFO stuck at 0 after a push), is
  caught by the ingress FIFO capacity case in r29 (mutants 100%).

Open:

- Not run on release 3.0's layout: the test-mode power and bump studies
  (the integration notes keep release 2.0's, run r21), `make exceptions`
  (sign-off's exceptions check passes), drc seeds beyond 1 to 4, and the
  resets run from further random starts on the routed netlist.
- The specification's power by unit and gating duty are still release 2.0's
  estimates (runs r15 to r21).
- R = 10 in *Interface*, *Credits* is the longest rebuild seen under full
  load, not a proven limit; the bench's per-credit check holds it in every
  run.

### Release 2.2: the egress start fault, on the spare cells

**Release 2.2 is commit 2314336, signed off.** `make signoff` on a clean
checkout of 2314336 ended in SIGNOFF PASS with 30 checks passed, and the
release run on another clean checkout of it, with the locked limits,
testbench and model compared, ended in SIGNOFF PASS with 31 checks passed,
frozen 11 of 11, goals 10 of 10, faults 2 of 2 and 18 of 18 recorded
figures within tolerance (run r27, `runs/signoff_clean_2314336.txt` and
`runs/signoff_release_2314336.txt`). Both rebuilt r26's final DEF and GDS
byte for byte. The commits after 2314336 record runs and documents only.

Releases 1.0 to 2.1 could end a frame toward a client in an error block
under ordinary traffic: the encoder started it with one egress FIFO entry in
hand, and a reader slot lost to the store's write backlog right after the
start starved it. Release 2.2 starts a frame only when the FIFO holds its
end at the head or a second entry behind it (`START_ENTRIES` = 2), and the
interface bounds one client's line words (two in consecutive clk_core
cycles, three in any eight), from which the specification derives one lost
reader slot at most in a run and 1.78 ns of margin at the third entry
(*Specification*, *Egress start*). The change is five x1 spare cells per
egress FIFO on release 2.1's routed database, gating the FIFO's valid at the
encoder's slot select with the FIFO's own pointer comparisons, and no cell
is added, removed, resized or moved (run r26, `runs/r26_egress_start.rst`).

Release 2.1's RTL, bench and model patches are in `eco/lf/` and release
2.2's in `eco/start/`. At commit 2314336, `make start-src` applies them,
`make start-eco` makes release 2.2's layout, and `make signoff` builds
release 2.0's database, release 2.1's change, release 2.2's change, our own
checks of it and the sign-off run of `signoff/lumbyn_gfp_start.toml`, which
stays in the tree. Release 2.2 is buildable from commit 2314336 and release
2.1 from commit f078f07.

| Target | Release 2.2 (run r26) | Release 2.1 (run r23) |
|---|---|---|
| Metal-only: cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off frozen check) | |
| Nets rerouted, at most the 53 changed plus 3 | 53 | 100 |
| Unchanged layers | every base layer, V7, M8, V8, M9, V9 and the pad layer (sign-off frozen check and `make start-gds-compare`) | |
| Changed masks against release 2.1 | M1 to M7 and V1 to V6 (`make start-gds-compare`) | M1 to M6, V1 to V5 against 2.0 |
| Spare cells | 20 more in 9 groups west of x = 65 um (4 INV, 8 NAND2, 8 NOR2), 62 in use, 232 free | 42 in use |
| Mapped netlist, SS, wires from placement | worst path through a new cell +295.7 ps (func and capture), clk_cli worst in func unchanged at +147.7 ps (`make start-map-timing`) | |
| Power at most 50 mW | 37.32 mW | 37.31 mW |
| Setup at SS, every mode | +41.3 ps | +41.3 ps |
| Hold at FF, every mode | +18.0 ps | +17.7 ps |
| Slew, port budgets, clock slew and port skew | pass | pass |
| Ring ports | +3,864.8 ps setup, +32.8 ps hold at worst | the same |
| Insertion at most 350 ps, skew at most 80 ps | clk_core 312.6/193.3 ps, skew 31.7/22.6 ps; clk_cli 230.9/138.8 ps, skew 19.7/17.3 ps (SS/FF) | the same |
| Static drop at most 3% | 1.13% | 1.13% |
| Equivalence with the patched RTL | sign-off equiv and rtl pass (r27) | pass |
| Crossings | 20 of 20 | 20 of 20 |
| Net proofs | the eight comparison nets of 2.1 and the four gated valids of 2.2 proved by SAT (`make start-nets`) | |
| Scan flush | 17,050 flip-flops on the chains, as in 2.1 | |
| Resets run, traffic seeds 1 to 8 | pass on 2.2's RTL (`make start-resets-seeds`) | seeds 4, 5, 6, 8 fail |
| Directed start cases (end of `egress_burst`) | `start_loss` fails on 2.1's RTL at shifts 4 and 5 (shift 5 alone in its own run) and passes on 2.2's at every shift; `start_hold` loses the third entry's reader slot and passes on 2.2's at every shift | |

Figures come from run r26 (`runs/r26_egress_start.rst`): sign-off's
layout, timing and logic checks on release 2.2's final database
(`--only`, out folder `start_a`), its function checks (`make
start-function`: bench 18 of 18, coverage, mutants), our own checks (`make
start-checks`, `make start-studies`) and the mapping runs. Coverage by the
locked-style bench alone is 99.6% of lines and 98.4% of branches, as in
release 2.1.

Closed for release 2.2:

- The bound on one client's line words in the interface, `START_ENTRIES`,
  the FIFO's cover and the start rule in the specification, the start rule
  and the starvation cases in the interface, the burst bound, the start
  rule, the changed masks, the spare cells and the GDS checksum in the
  integration notes, and review findings 18 to 20 with their tests.
- Releases 1.0 to 1.2 carry the same fault: their encoder start, reader
  hold, store port and FIFO read side read as in release 2.0 (not run).
- RTL, bench and model as patches on release 2.1's; the bench and model
  patch corrects the model's gap after a flush and takes a frame's fate from
  its start, adds the two directed cases at the end of `egress_burst`, keeps
  the loopback within the bound through an interleaver, and checks the bound
  at the line RX pins in every must-carry case. A fault that removes the
  wait fails the bench.
- The mapping, its SAT proofs and its timing before routing, the metal-only
  ECO, the frozen sign-off configuration and the GDS comparison with
  release 2.1.

Open:

- `tb/pending` keeps its two rows for releases 2.0 and 2.1 (and 1.0 to 1.2
  for the design fault); release 2.2 removes both.
- `resets` from further random starts was not run on release 2.2's routed
  netlist beyond sign-off's three starts and all ones (run r27).
- Windows 9,10 and 14,10 over release 2.1's changed nets were not drawn by
  any of 50 drc seeds tried (1 to 31 and 33 to 51), so drc has not checked
  them on any release; see `runs/r26_egress_start.rst`. The draws of seeds
  3, 6, 12 and 15 passed on release 2.2's GDS and cover all 29 windows over
  its changed nets (179 of 330 windows in all).
- The cause of r23's gate-level failure is not established (see
  `runs/r26_egress_start.rst`): on release 2.1's routed netlist the resets
  run from seeds 4 to 19 showed the start fault's signature twice (seed 4
  at 1,316 ns, seed 9 at 24,852 ns, where r23 failed at 24,845 ns), but not
  r23's message.
- The synthesis team's equivalence checker was not run on release 2.2's
  netlist; it gave no answer on release 2.1's (run r25).

### Release 2.1: Local Fault as a metal-only change

**Release 2.1 is commit f078f07, signed off: Local Fault toward a client
whose line is out of SYNC, built on release 2.0's routed database with 42
spare cells and new metal (run r23), with no cell added, removed, resized or
moved and every base layer and V6 to M9 unchanged.** `make signoff` on a
clean checkout of f078f07 ended in SIGNOFF PASS with 30 checks passed, and
the release run on another clean checkout of it, with the locked limits,
testbench and model compared, ended in SIGNOFF PASS with 31 checks passed,
frozen 13 of 13, goals 10 of 10 and 18 of 18 recorded figures within
tolerance (run r25, `runs/signoff_clean_f078f07.txt` and
`runs/signoff_release_f078f07.txt`). Both rebuilt r23's final DEF and GDS
byte for byte, so the figures below, which come from r23, are those of the
release. The commits after f078f07 record these runs, add `make
resets-seeds` and list two faults found after the release in `tb/pending`
(see Open); the design, flow and sign-off configuration are unchanged.

The RTL of release 2.0 was frozen at c9b3dd3 until release 3.0; release
2.1's RTL, bench and model changes are patches in `eco/lf/`, applied to a
copy by `make lf-src`, and its layout is `make lf-eco` (at commit f078f07).
There, `make signoff` builds release
2.0's database, the change, our own checks of it and the sign-off run of
`signoff/lumbyn_gfp_lf.toml`. Release 2.0 stays buildable from commit
6e7b29c.

| Target | Release 2.1 (run r23) | Release 2.0 (run r21) |
|---|---|---|
| Metal-only: cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off frozen check) | |
| Nets rerouted, at most the 100 changed plus 5 | 100 | |
| Unchanged layers | every base layer, V6, M7, V7, M8, V8, M9, V9 (sign-off frozen check and `make lf-gds-compare`) | |
| Changed masks | M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 (`make lf-gds-compare`) | |
| Spare cells | 42 used in 22 groups (11 AO22, 10 DFF, 8 BUF, 6 INV, 5 NOR2, 2 NAND2), 252 free | 294 free |
| Power at most 50 mW | 37.31 mW | 37.29 mW |
| Setup at SS, every mode | +41.3 ps | +41.3 ps |
| Hold at FF, every mode | +17.7 ps | +17.7 ps |
| Hold list, 10 ps at FF, each mode a session | 0 endpoints under 10 ps; the pairs' stage links +21 ps or more by the flow's extraction | 0 |
| Slew, port budgets, clock slew and port skew | pass | pass |
| Ring ports | +3,864.8 ps setup, +32.8 ps hold at worst | +3,867.0 / +33.1 ps |
| Throughput | 1,000 and 1,000 | the same |
| Latency at most 16 ns | 11,992 ps on the RTL, 11,295 ps on the routed netlist | 11,992 / 11,315 ps |
| Insertion at most 350 ps, skew at most 80 ps | clk_core 312.6/193.3 ps, skew 31.7/22.6 ps; clk_cli 230.9/138.8 ps, skew 19.7/17.3 ps (SS/FF), 456 ungated clk_cli sinks | 312.6/193.3, 31.7/22.6; 230.9/138.7, 19.8/17.4 |
| SLVT at most 28% | 2.9% | 2.9% |
| Static drop at most 3% | 1.13% | 1.13% |
| Signals on M1 to M7 | no net above M7 | the same |
| Capture exceptions only between asynchronous clocks | pass (`make lf-studies`) | pass |
| OCC pulses | pass, synthesized and routed netlists | pass |
| Four-state TX pins after reset | no X on the RTL and both netlists; with clk_core stopped no X on the RTL and, from power-up values, on both netlists (see weaknesses) | |
| Scan flush with the pairs | 16 chains, chain 13 1,034 flip-flops, chain 0 the longest at 1,273 (`make lf-scan-check`) | chain 13 1,024 |
| Equivalence with the patched RTL | sign-off equiv and rtl pass | EQUIVALENT |
| Crossings | 20 of 20, the five spare-cell synchronizers among them | |
| Function | bench 18/18, lines 100.0% and branches 99.65% with the extra bench, mutants 100% | the same |

Figures come from run r23 (`runs/r23_local_fault.rst`): the sign-off run of
`signoff/lumbyn_gfp_lf.toml` with `--record`, our own checks (`make
lf-checks`, `make lf-studies`) and the drc draws named there. The release
runs of r25 (`runs/r25_release.rst`) gave the same figures and the same own
checks, with gatesim 24 of 24 and coverage by the locked bench alone, which
binds at a release, of 99.64% of lines and 98.43% of branches.

Closed for release 2.1:

- The rule, its response time (at most 7 clk_cli cycles) and the reset
  behaviour in the specification, the interface document and the
  integration notes, with `rst_core_n` held low while the line PLL is
  unlocked, and review findings 14 to 17 with their tests.
- RTL, bench and model as patches; the locked bench fails on the patched RTL
  in all 12 runs, and a fault that removes the rule fails the bench.
- The mapping onto spare cells by table (`flow/lf_map.tcl`), counted by cell
  type and group before routing (`runs/r23_map_count.txt`).
- The metal-only ECO with a frozen sign-off configuration, and the GDS
  comparison with release 2.0, seen to fail on a GDS with one cell moved.
- Release 2.1 at commit f078f07: `make signoff` on a clean checkout and the
  `--release` run, both SIGNOFF PASS, with r23's DEF and GDS bytes (run
  r25). r23's gate-level failure did not come back in r24 or r25.
- Hand-off views from release 2.1's final database (`make handoff` in r25's
  release checkout), GDS SHA-256
  7528d8e57a2c989e459ead08ed33af26b7fc13e3427bd2b20cba4f65cf85d8a9.
- drc on release 2.1's layout: the default draw and seeds 10, 3, 1, 2, 30,
  4, 39 and 34, each with its own `--out`, all without an error, checked
  240 of the 330 windows and 98 of the 100 windows over the changed nets
  (run r25). Windows 9,10 and 14,10 over the changed nets were never drawn;
  seeds 5 to 9 and 11 to 20 do not draw them either.

Open:

- Two faults found after the release, both in `tb/pending` and described
  under the weaknesses below: the encoder starts a frame with one egress
  FIFO entry in hand (a design fault of releases 2.0 and 2.1 that needs an
  RTL change), and the locked model and bench expect a frame dropped after a
  clk_cli reset that the interface carries.
- The cause of r23's gate-level failure (`resets` from the random start of
  seed 2, "cli_tx client 0: unexpected frame of 208 bytes, cut" at
  24,845 ns) is not established: the bench that r23 ran was not kept. The
  committed bench patch passed sign-off's gate-level simulation in r24 and
  in both runs of r25.
- The synthesis team's equivalence checker gives no answer on the ECO
  netlist: `make equivalence` with the ECO netlist ended without a relation
  between the registers after 1,020 s, and a run with the resets named used
  up its budget at 2,190 s (run r25). Sign-off's equiv and rtl checks pass.


Known weaknesses of release 2.1 (with those of release 2.0 below):

- Both netlists, started from all X in four states with clk_core stopped
  under `rst_core_n`, show X at the TX pins (`make
  lf-reset-check-stopped-x`, a listed miss): the egress FIFO's read-side
  clear is X-pessimistic in four states, as on release 2.0. From power-up
  values (seeds 1 to 3) and on the RTL there is no X.
- The bench's `resets` run fails on the RTL of releases 2.0 and 2.1 from
  traffic seeds 4, 5, 6 and 8 (`make resets-seeds`, `make lf-resets-seeds`,
  a listed miss; seeds 1, 2, 3 and 7 and sign-off's seeds pass). The
  Verilator seed changes the bench's traffic, not the outcome of the random
  register starts: every seed gives the same log from all-zero starts. Two
  causes, both in `tb/pending`:
  - Seed 4 at 1,316 ns, before any reset in mid-run, is a design fault. The
    encoder starts a frame toward a client with one egress FIFO entry in
    hand. The reader skipped client 0's next slot because the store's write
    queue held two words, the second entry was still in the pointer
    synchronizer at the encoder's next slot, and the frame went out as an
    error block. The interface allows starvation only for a line pause
    longer than the head start. A start that waits for a second entry or
    the frame's end removes it (tried on a copy of the RTL: seed 4 then
    fails only as below, and the 12 bench runs pass), but that is an RTL
    change, so neither release 2.0 nor the metal-only 2.1 has it.
  - Seeds 5, 6 and 8, and seed 4 from 2,954 ns, are a fault of the locked
    model and bench. The model keeps the last terminate of the frames that
    the clk_cli reset flushes, so the early probe frame's start slips past
    the ingress FIFO's opening (the 27th clk_cli edge after the pin rises
    with seed 4), and the bench keeps the fate "dropped" that it gave the
    frame when it queued it. The RTL carries the frame, as the interface
    requires for a start sampled at the 11th edge or later.
- The masks M1 to M6 change, not M2 to M4 alone: the rerouted nets lost
  their old wires on M1, M5 and M6.
- The synthesis team's equivalence checker gives no answer on the ECO
  netlist (run r25); sign-off's equiv and rtl checks pass.
- The bench measures a response of 3 to 6 clk_cli edges; the documents
  state at most 7 cycles with the synchronizer's metastability.
- New cases sit at the end of the existing `resets`, `os_flood` and
  `egress_burst` runs, since the bench may hold twelve runs at most.

### Release 2.0

**Release 2.0 is commit 6e7b29c, signed off: power recovery by clock
gating in the RTL, at 37.29 mW against the specification's 50 mW (71.38 mW
in release 1.2), with setup +41.3 ps and hold +17.7 ps, so every target of
release 1.2 is held at its level or better.** `make signoff` on a clean
checkout of 6e7b29c ended in SIGNOFF PASS with 28 checks passed, and the
release run on another clean checkout of it, with the locked limits,
testbench and model compared, ended in SIGNOFF PASS with 29 checks passed
and 18 of 18 recorded figures within tolerance (run r22,
`runs/signoff_clean_6e7b29c.txt` and `runs/signoff_release_6e7b29c.txt`).
Both rebuilt the final DEF and GDS of run r21 byte for byte, so the figures
below, which come from r21, are those of the release. The commits after
6e7b29c record these runs and change only `runs/`, the README and the
integration notes.

Commit bc8c31b, the first release commit of 2.0, signed off in its clean
and release runs too (run r19), but its hold at FF was +12.8 ps, under
release 1.2's +16.0 ps. Run r21 changes only the routed-design ECO: it
repairs hold in shift to 19 ps and gives the data and scan inputs 10 ps more
in the repair, because our extraction and the flow's two-corner sessions
read those paths better than sign-off does (runs r20 and r21). Nothing
before the ECO changed.

The RTL freeze of commit e6aa501 was lifted for release 2.0, because the
sign-off power of release 1.2 (71.38 mW, run r13) was over the
specification's new 50 mW. The freeze is declared again: `rtl/` is frozen
at commit c9b3dd3, the RTL of runs r18, r19 and r21.

Release 1.2 (commit 2eea1f9) is the release before. Main no longer builds
its layout: its change to the deframer, an ECO patch on the routed
database of release 1.1, is part of `rtl/`, and its testbench cases are
part of `tb/`. Releases 1.0 (commit e20c123), 1.1 (commit a259772) and 1.2
stay buildable from their commits with `make signoff`. The testbench and the
model are locked beside the limits since release 1.2 and `tb/` has changed
since, so on those checkouts `signoff lock` and a `--release` run now fail,
while every other check runs as recorded.

| Target (from the specification) | Measured, release 2.0 | Release 1.2 | Run |
|---|---|---|---|
| Power at sign-off's workload at most 50 mW (new) | 37.29 mW: stores 19.09, flip-flops 6.81, clock trees 6.56, logic 4.83 (leakage 1.13 within them) | 71.38 mW | sign-off run of r21 |
| clk_core 1.0625 GHz (941.2 ps), every mode | setup +41.3 ps at SS (func and capture), hold +17.7 ps at FF (every mode) | +23.4 ps, +16.0 ps | sign-off run of r21 |
| clk_cli 644.53125 MHz (1,551.5 ps), every mode | setup +386.1 ps at SS in the flow's extracted report; sign-off's 22 worst paths are all on clk_core | +386.1 ps | r21 |
| Setup and hold in every mode and corner, extracted, 5% OCV | all 69 slack items pass | all pass | sign-off run of r21 |
| Hold margin of 10 ps at FF in every mode, port paths too | no endpoint under 10 ps in func, shift or capture; worst +19.0 ps in every mode by our own timing, one corner a session, and +17.7 ps at sign-off | the same | r21, `make hold-list` |
| Gate enables timed in every mode at SS and FF, no exception | gating checks are among the 69 slack items; no exception names a gate | none | sign-off run of r21 |
| Slew at most 320 ps, every mode and corner | 0 pins over | 0 | sign-off run of r21 |
| Ring ports within 3.6 ns on clk_ring, and 5 ns on clk_shift in test | worst setup +3,867.0 ps, worst hold +33.1 ps over all modes | +3,886 / +37.3 ps | r21, `make ring-ports` |
| Throughput, 1,000 blocks per 1,000 clk_cli cycles each way | 1,000 and 1,000 | 1,000 and 1,000 | bench workload, r21 |
| Latency, terminate block to first core-header word, at most 16 ns | 11,992 ps on the RTL; 11,315 ps on the routed netlist under full load | 11,992 / 11,315 ps | bench workload; `make netlist-latency` on r21 |
| Insertion delay at most 350 ps, pin to sink through the OCC and its gate | clk_core 312.6 ps (SS), 193.3 ps (FF); clk_cli 230.9 ps (SS), 138.7 ps (FF) | 279.2 / 241.4 ps at SS | r21, `make clock-report` |
| Skew at most 80 ps per fast domain, gated and ungated sinks and store pins | clk_core 31.7 ps (SS), 22.6 ps (FF); clk_cli 19.8 ps (SS), 17.4 ps (FF) | 16.7 / 6.6 ps at SS | r21, `make clock-report` |
| SLVT at most 28% of cells | 2.9% (2,126 of 74,313) | 3.7% | r21, `make design-figures` |
| Starting utilization 54%, 1.5:1 outline, die at most 32,600 um2 | 54.0% at the floorplan, 58.8% routed; die 216.270 x 144.450 um (31,240 um2) | 32,575 um2 | r18 and r21 (the same floorplan) |
| Pin order, ring pairs, store rows and bump pitch of release 1.2 | the same; outline and coordinates moved | | r18 and r21, `make outline-compare` |
| Spare cells, about 0.5% of the cells, on no chain | 294 cells in 42 groups, fixed before placement | none | r18 and r21, the floorplan check |
| Signals on M1 to M7, power on M8 and M9 | no signal net above M7 | the same | r21, `make design-figures` |
| Static IR drop at most 3% per rail | 1.13% worst rail at 37.3 mW, bumps 40 um apart on 16 um pads | 1.91% at 71.4 mW | sign-off run of r21 |
| About 50,000 placed cells | 58,120 synthesized, 74,313 placed (with 294 spare cells and 4,401 hold cells of the ECO) | 68,851 / 77,358 | r21 |
| Scan: 16 chains, each in one domain, gates open in shift | 16 chains flushed, every gated flip-flop on a chain | the same | r21, `make scan-check` |
| OCC: exactly the programmed pulses, none in shift, reaching a gated sink in capture | 1 and 2 pulses on both OCCs, none in shift, and the same count at a counter gate of each domain held open by its reset, synthesized and routed netlists | the OCCs alone | r21 netlists, `make occ-check` |
| No control output unknown after reset | four-state simulation passes, synthesized and routed netlists | the same | r21, `make reset-check` |
| Capture mode closes with exceptions only between asynchronous clocks | every exception classed; no same-clock path left untimed | the same | r21, `make exceptions` |
| Equivalence of the final netlist with the RTL | EQUIVALENT, scan_en held at 0 | the same | r21, `make equivalence` |
| Function: bench, coverage at or above release 1.2, every mutant caught | bench 18/18; mutants 30/30 and 20/20 by the locked bench alone; lines 100.0% and branches 99.65% with the extra bench; 99.6% and 98.4% by the locked bench alone (99.64% and 98.43% in the release run of r19) | 18/18, 99.62% / 98.49%, 30/30 and 20/20 | sign-off run of r21 |

Figures come from run r21 unless a row names another run: the RTL and flow
of commit c9b3dd3 with the routed-design ECO of the commit that records
r21, taken through synthesis and the flow to the final database with `make
synth` and `make eco`, our own checks, and the whole sign-off run with
`--record` (excerpt in `runs/signoff_r21.txt`). The test-mode and bump
studies on r21's layout are estimates from our own scripts: shift 22.4 mW
with a drop of 0.56% and 0.61%, one capture 30.7 mW with 0.80% and 0.93%,
stores at exactly 1.5 mW 0.77% and 1.11%, and 1.23% at worst with the bump
lattice shifted. The release 1.2 column is from runs r13 and r14. Each run is described in
[runs/](runs/index.rst).

Closed for release 2.0:

- The lock: release 1.2's RTL change and testbench cases are in `rtl/` and
  `tb/`, which equal the locked testbench, and the list of open items is
  `tb/pending`.
- Power analysis of release 1.2 by unit and class (`make power-units`, run
  r15), and the enable duty and expected saving of every bank class, in the
  specification (*Power by unit*, *Clock gating*).
- Clock gating in the RTL: 335 gate instances (487 gate cells) over 15,209
  flip-flops and the eight store clock pins, each enable the OR of every
  write of release 1.2, pin registers ungated, at most 36 flip-flops a gate.
  The enable of every bank class is checked by assertions bound into the
  units (`make gate-bench`), each seen to fail with a term dropped.
- The worst path of release 1.2, the 32-bit counter increment, at its cause:
  each counter is two 16-bit halves with a registered carry, and reads the
  same count in every cycle (`make counter-check`, seen to fail with the
  carry flag one count early).
- Outline from 2.0's own synthesis, spare cells, clock trees with the gates,
  and the routed layout, with every own check and the sign-off run above.
- Review findings 10 to 13 in the review table, each with its test.
- Hold at FF at release 1.2's level or better: +17.7 ps in every mode
  (run r21), from the routed-design ECO at a 19 ps margin with a 10 ps guard
  on the data and scan inputs. The first release commit bc8c31b signed off
  with +12.8 ps (run r19), and its drc draws (default and seeds 1 to 6, 10,
  30, 34, 35, 38 and 39, 261 of 330 windows, runs r19 and r20) belong to
  that layout.
- Hand-off views from the final database of run r21 (`make handoff`), GDS
  SHA-256 d56f6cc9c28f4a2b6f53592f1a71128d3a699e0440f8b25a2a4411a5568add43.
- Release 2.0 at commit 6e7b29c: `make signoff` on a clean checkout and the
  `--release` run, both SIGNOFF PASS, with the same DEF and GDS bytes as r21
  (run r22).
- drc on the layout of release 2.0: the default draw and seeds 1 to 6, 10,
  30, 34, 35, 38 and 39, each with its own `--out`, all without an error,
  checked 262 of the 330 windows (runs r21 and r22); 68 windows have never
  been drawn.

Open:

- The encoder's start with one egress FIFO entry in hand, found after the
  release (see release 2.1's weaknesses and `tb/pending`). It needs an RTL
  change.

Known weaknesses:

- The enable checks of `tests/gating/` run in `make gate-bench` (and CI),
  not in sign-off's bench, which refuses a bind statement in its files. They
  check that every write of release 1.2 finds its gate open. Four bank
  classes open more often than they are written (the descriptor queues of the
  builders and the deframer, the hunt's gap counts, the reader's frame
  state), and for those the checks do not show that the enable is exact.
- Three mutants of earlier draws cannot be caught through the ports: an
  encoder lane flag written during a reset that clears its frame, a hunt
  lane bound that is always false either way, and a bit of a counter's high
  half, which needs 65,536 events of one counter. `make counter-check`
  covers the last one outside sign-off.
- Coverage by the locked bench alone, which is what sign-off counts at a
  release, is 99.64% of lines and 98.43% of branches (release run of r19;
  99.6% and 98.4% in r21),
  under release 1.2's 98.49% of branches, because gating removed covered hold branches from the
  total. With the extra bench it is 100.0% and 99.65%. Two branches cannot
  be reached from the ports (the parser's cut of a frame that was never
  forwarded, and a FIFO entry of more than 8 bytes).
- Five of the eight store gates came out as ICGx6p67DC or LVT cells, the
  sizes at which the flow landed each store pin nearest its registers'
  mean arrival; the specification names ICGx8DC SLVT as the starting size.
- The enable duty and the expected savings in the specification are
  estimates from the workload run and release 1.2's power per flip-flop.
- The bump map (40 um pitch, 16 um pads, rows shared by both rails) is our
  package assumption, not a package drawing, and sign-off counts each store
  at its Liberty power plus 1.5 mW, so its drop is pessimistic.
- The test-mode power rests on one random pattern and one capture.
- The flow's repair steps load the slow and the fast corner in one session,
  where the latency of a port's reference clock mixes the corners: at FF
  they see port paths up to 6 ps better than the fast corner alone does
  (run r20), and our extraction reads some register paths up to 5 ps better
  than sign-off's. The routed-design ECO therefore repairs hold to 19 ps
  with a 10 ps guard on the data and scan inputs (run r21); sign-off, one
  corner at a time, passes hold at +17.7 ps. The margins rest on r20's
  comparison and not on a shared extraction.
- The hold ECO adds 4,401 hold cells (1,768 in r18): 2,633 more placed
  cells and 0.07 mW more power than r18.

## Building

The test command is `make -j2 ci` (what `.ci/run` calls on a clean checkout). It
renders every document, runs the sign-off command's function checks (lock,
design, bench, coverage, mutants, faults) on the release configuration, the
release bench's resets run from eight seeds, the gate bench and the counter
check,
synthesis, the flow through global
placement with the floorplan and scan check and its moved-pin fault run,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF. On a clean checkout of commit 7cc9d87, with an
empty HOME and the machine otherwise idle, `.ci/run` took 11 min 52 s, and
14 min 17 s on commit 9ab18dc with documents being edited beside it. On
commit a259772 it took 9 min 26 s beside the two sign-off runs of r12, and
on the release commit 2eea1f9, with the ECO's function checks as well, 16 min
6 s beside the two runs of r14. The mutation check runs beside synthesis,
placement and equivalence.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/synth/` (`FIFO_DEPTH=N` for another depth) |
| `make floorplan`, `make place` | The flow into `build/flow/`, checked against the floorplan and scan targets |
| `make cts`, `make route`, `make final` | Clock trees, routing, fill and the flow's final database |
| `make eco` | The ECO on the routed design (static test nets, hold in shift), its final database and GDS; `build/flow/results/final.def` and `final.gds` |
| `make placed-timing` | Worst setup and hold slack of each clock in each mode at the slow corner, after placement |
| `make hold-list` | Endpoints under the 10 ps hold margin at FF with their setup slack at SS, each mode and corner in a session of its own |
| `make netlist-checks` | Scan flush, four-state reset and OCC pulses on the netlists, and the design figures |
| `make netlist-latency` | The workload run on the routed netlist, with its latency |
| `make clock-report` | Insertion delay and skew of the fast trees, from extracted parasitics at SS and FF |
| `make exceptions` | Every capture-mode exception classed, and same-clock paths left untimed |
| `make ring-ports` | Worst setup and hold of the ring ports in each mode, with sign-off's parasitics |
| `make floorplan-check-fault` | The floorplan check on a placed database with one ring output moved, which must fail |
| `make ir-map` | Drop map of each rail from the last sign-off run's layout and power (`doc/images/ir_drop_*.png`) |
| `make ir-stores` | The same with every store at exactly 1.5 mW |
| `make ir-offsets` | The drop with the bump lattice shifted by `IR_DX` and `IR_DY` |
| `make test-power` | Power and drop in shift and in one capture, from simulations of the routed netlist |
| `make unit-picture` | The placed cells coloured by unit (`doc/images/placement_units.png`) |
| `make picture` | The routed layout picture of the final DEF (`doc/images/routed.png`) |
| `make docs` | Every document rendered, failing on a warning |
| `make handoff` | Views for the slice integrator into `build/handoff/` (after the sign-off run, whose parasitics it takes) |
| `make pin-table` | The pin table of the integration notes, from the final DEF |
| `make rel-src` | The release sources in `build/release/src`: `rtl/`, and the locked bench and model with the patches of releases 2.1, 2.2, 3.0 and 3.1 |
| `make bench` | The release bench in Verilator, all twelve runs (`GATE_RUNS` for others) |
| `make resets-seeds` | The release bench's `resets` run from Verilator seeds 1 to 8 (`SEEDS_LIST` for others) |
| `make gate-bench` | The testbench with the clock-gate enable checks of `tests/gating/` bound into the units (`GATE_DUTY=1` prints each gate's enable duty) |
| `make counter-check` | The split counters against a plain 32-bit count through eight wraps of the low half |
| `make power-units` | Sign-off's power of a run (`POWER_RUN`) by unit and class, checked against its figures |
| `make outline-compare` | Die, core, pin order, ring pairs, store rows and bump lattice against release 1.2's final DEF (reduced copy in `tests/cases/`) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants,faults` |
| `make equivalence` | Equivalence of the synthesized netlist, or of `NETLIST=path` with scan held off |
| `make signoff` | The level from a clean checkout: synthesis to GDS with the routed-design ECO, our own checks (scan flush, reset, OCC, figures, routed-netlist latency, clocks, outline) and the whole sign-off run of `signoff/lumbyn_gfp.toml` (`SIGNOFF_ARGS=--record` to record its figures) |
| `make ci` | What CI runs |

A flow stage is redone when the content of its inputs changes. `build/` should
be a link to a folder outside the checkout. The project needs the installed
`signoff` command (the project's sign-off), Verilator, OpenROAD-flow-scripts
with the asap7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).
