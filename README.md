# Lumbyn-GFP

Lumbyn-GFP maps four 10GBASE-R clients into GFP-F frames for an ODU2 line and
back, with preamble and ordered-set transparency. It is one of ten slices of a
400G muxponder and is implemented flat on ASAP7 as the block `lumbyn_gfp`, with
eight `fakeram_256x64` frame stores, at 1.0625 GHz on the line side and
644.53125 MHz on the client side. The specification is in [doc/](doc/index.rst):
the plan (`doc/plan.rst`), the interface document (`doc/interface.rst`), the
unit interfaces and the design review table.

![Placed cells of lumbyn_gfp coloured by unit](doc/images/placement_units.png)

The picture shows the placed cells of the final layout of release 1.2
coloured by unit (`make unit-picture`). The mapper runs west to east through
the north half: the parser beside ingress 0, the four ingress lanes under
their stores, and the packer in the north-east beside the line pins. The
demapper runs back through the south half, from the cHEC hunt beside the line
pins through the deframer, whose descriptor queues sit in the west centre
beside the reader, to the egress lanes and the encoder column in the client
domain at the west. The counters sit in the north-west beside the ring node.
The OCCs (red frames) sit beside the clock pins of their clocks, and the
black dots are clock-tree buffers. The magenta cells are those that the
functional ECO of release 1.2 added, in the deframer. Repair buffers, tie
cells and the small synchronizer logic are grey. The ring pins on the north
and south edges face each other. A routed view on M7 is in
`doc/images/routed.png` (`make picture`).

## Status

**Release 1.2 is commit 2eea1f9, signed off: the functional ECO for exact
frame acceptance.** The
deframer now counts a client's free store words after exactly the claims of
its words still behind the type header, with no fixed margin (*Interface*,
*Checks and drops*). The change is an ECO on the routed database of release
1.1 (`make eco-accept`, run r13): the RTL, testbench and model changes are
patches in `eco/accept/`, the router's netlist step brings in 93 gates and
removes 100 cells with the 18 registers of the old margin, and no cell of
release 1.1 moves. The ECO's own sign-off configuration
(`signoff/lumbyn_gfp_eco_accept.toml`) checks the frozen layout against
release 1.1. `make signoff` on a clean checkout of 2eea1f9 rebuilt release
1.1 from the RTL (the same final DEF as r11 and r12), applied the ECO and
ended in SIGNOFF PASS with 29 checks passed, and the release run on another
clean checkout of it ended in SIGNOFF PASS with 30 checks passed, the locked
limits compared (run r14, `runs/signoff_clean_2eea1f9.txt` and
`runs/signoff_release_2eea1f9.txt`). The commits after 2eea1f9 record these
runs and change only `runs/` and the README. `signoff/pending` is empty.

Release 1.1 is commit a259772, signed off in run r12. It aligned the ring
pins across the slice column and added the test-mode power and drop studies
to the integration notes. Release 1.0 is commit e20c123. Both stay buildable
from their commits, and `make signoff-base` runs release 1.1's sign-off
configuration on the layout that `make eco` rebuilds.

RTL freeze: `rtl/` is frozen at commit e6aa501 and has not changed since.
Release 1.2's change to the deframer is the patch `eco/accept/rtl.patch`,
which `make eco-accept-src` applies to a copy under `build/`.
The outline for the frozen netlist is a die of 220.968 x 147.420 um
(32,575 um2, the specification's goal is at most 32,600) around a core of
216.648 x 143.100 um (31,002 um2).

| Target (from the specification) | Measured | Run |
|---|---|---|
| clk_core 1.0625 GHz (941.2 ps), every mode | setup +23.4 ps at SS (func and capture), hold +16.0 ps at FF; the ECO's acceptance path +27.3 ps at SS | sign-off run of r13 |
| clk_cli 644.53125 MHz (1,551.5 ps), every mode | setup +386.1 ps at SS, hold +17.4 ps at FF (func) | sign-off run of r13 |
| Setup and hold in every mode and corner, extracted, 5% OCV | all 69 slack items pass; worst setup +23.4 ps, worst hold +16.0 ps | sign-off run of r13 |
| Hold margin of 10 ps at FF in every mode, port paths too | no endpoint under 10 ps in func, shift or capture, each mode timed alone | r13, `make hold-list` |
| Ring ports within 3.6 ns on clk_ring, and 5 ns on clk_shift in test | worst setup +3,886 ps, worst hold +37.3 ps over all modes | r11, `make ring-ports` (the ECO touched no ring cell) |
| Slew at most 320 ps, every mode and corner | 0 pins over | sign-off run of r13 |
| Mapper throughput, 1,000 blocks per 1,000 clk_cli cycles | 1,000 | bench workload, r13 |
| Demapper throughput, 1,000 blocks per 1,000 clk_cli cycles | 1,000 | bench workload, r13 |
| Latency, terminate block to first core-header word, at most 16 ns | 11,992 ps on the RTL; 11,315 ps on the routed netlist under full load | bench workload; `make netlist-latency` on r13 |
| Insertion delay at most 350 ps, pin to sink through the OCC | clk_core 279.2 ps (SS), 176.8 ps (FF); clk_cli 241.4 ps (SS), 146.6 ps (FF); extracted | r13, `make clock-report` |
| Skew at most 80 ps per fast domain | clk_core 16.7 ps (SS), 19.5 ps (FF); clk_cli 6.6 ps (SS), 6.8 ps (FF); extracted | r13, `make clock-report` |
| SLVT at most 28% of cells | 3.7% (2,899 of 77,358) | r13, `make design-figures` |
| Starting utilization 54%, 1.5:1 outline | 54.0% at the floorplan, 56.8% routed | r11, r13 |
| Signals on M1 to M7, power on M8 and M9 | no signal net above M7 | r13, `make design-figures` |
| Static IR drop at most 3% per rail | 1.91% on VDD at 71.4 mW, bumps 40 um apart on 16 um pads | sign-off run of r13 |
| The same, test modes and other bump offsets (estimates) | shift 21.9 mW, 0.58%/0.53%; capture 44.0 mW, 1.19%/0.99%; worst bump offset 2.46%/2.07% | r11, on the layout of release 1.1 |
| About 50,000 placed cells | 68,851 synthesized at FIFO_DEPTH 6 (the smallest accepted depth); 77,358 routed after the ECO | r04, r13 |
| Scan: 16 chains, each in one domain | 16 chains flushed in simulation, 17,016 flip-flops; chain 15 holds the two OCC count registers alone | r13, `make scan-check` |
| OCC: exactly the programmed pulses, none in shift | 1 and 2 pulses on both OCCs, none in shift, on the routed netlist | r13, `make occ-check` |
| No control output unknown after reset | four-state netlist simulation passes (synthesized and routed) | r13, `make reset-check` |
| Capture mode closes with exceptions only between asynchronous clocks | every exception classed between clocks or a mode constant; no same-clock path left untimed | r11, `make exceptions` |
| Exact frame acceptance at the type header | the acceptance cases pass on the patched RTL and fail on the frozen RTL; mutants 30 of 30 and 20 of 20 | r13, `make function-eco` |

Figures come from run r13, the functional ECO on the final database of
release 1.1 and the ECO's sign-off run, unless a row names another run. r13
ran in the build folder of r12's clean-checkout run, whose final DEF is that
of release 1.1 (md5 4e642143). The sign-off run of r13 covered the groups
logic, timing, layout and decks, and the function checks ran on their own.
Run r14 rebuilt the same DEF and GDS bytes from clean checkouts of the
release commit 2eea1f9 and gave every sign-off figure and every own-check
figure of this table again. The test-mode and
bump-offset figures are estimates from our own scripts on the layout and
power table of release 1.1, not sign-off figures. Each run is described in
[runs/](runs/index.rst).

Closed:

- Specification with derived sizes and margins, interface document, review
  table with every finding of both reviews, integration notes
  ([doc/integration.rst](doc/integration.rst)).
- Full RTL, one module per file, all eight stores instantiated; FIFO_DEPTH 6.
- Reference model and a self-checking top-level testbench of twelve short
  runs; bench, coverage (99.6% of lines, 98.5% of branches) and mutants (30 of
  30 and 20 of 20 caught) pass in the sign-off command, and so do all
  gate-level runs on the synthesized and the routed netlist.
- Constraints for func, shift and capture, with every crossing listed and
  every capture-mode exception in the plan.
- Flow to GDS: floorplan, pins, power grid, scan swap and stitch by location,
  placement, clock trees from the OCC outputs, repair, routing on M2 to M7,
  fill, an ECO stage on the routed design (`make eco`) and the GDS. The stores
  have no layout in the kit; the GDS keeps each as an empty cell of its own
  name, placed as in the DEF.
- Ring outputs placed exactly under their ring inputs, checked in CI and shown
  failing on a moved pin; ring ports timed in every mode (r11).
- Power and drop in shift and capture, drop with the bump lattice shifted,
  and drop with the stores at exactly 1.5 mW, all estimates in the
  integration notes (r11).
- Four further drc draws (seeds 11 to 14), which with the default draw
  checked 203 of the 345 windows without an error (r11).
- The project's own checks: scan flush, four-state reset, OCC pulses, netlist
  latency, insertion and skew, utilization, SLVT share, layers, hold list,
  ring ports, capture-mode exceptions, and every document rendered without a
  warning.
- Hand-off views from the final database (`make handoff`), named in the
  integration notes.
- `make signoff` from a clean checkout of commit 496db12 (SIGNOFF PASS,
  run r11).
- Release 1.1 at commit a259772: `make signoff` on a clean checkout (SIGNOFF
  PASS, 28 passed) and the release run (SIGNOFF PASS, 29 passed, lock
  compared), run r12.
- Release 1.2's functional ECO (r13): exact acceptance in the deframer as
  patches in `eco/accept/`, taken into the routed database of release 1.1
  with no cell of it moved; the frozen layout check and every sign-off group
  of logic, timing, layout and decks pass on the ECO's layout, and so do the
  function checks on the patched RTL; equivalence of the ECO netlist with the
  patched RTL, scan flush, reset, OCC, hold list, latency and clock report
  pass; the 15 tie cells without a load are gone; the GDS is written without
  dates; the hand-off views come from the ECO's database.
- drc on the ECO's layout: the default draw and nine seeds, each without an
  error, checked 72 of the 77 windows that hold an ECO cell or a rerouted
  wire, and 248 of the 345 windows in all (r13).

- Release 1.2 at commit 2eea1f9: `make signoff` on a clean checkout (SIGNOFF
  PASS, 29 passed) and the release run (SIGNOFF PASS, 30 passed, lock
  compared, record 16 of 16 figures within tolerance), run r14.

Open:

- Nothing in release 1.2. The known weaknesses below stay as they are.

Known weaknesses:

- The ECO swapped 1,784 cells of release 1.1 to a faster threshold voltage
  in place. The router's netlist step keeps release 1.1's logic for the ac
  word's claim and for the descriptor counter, both shaped for an early
  accept, and the new acceptance path waits on both. SLVT rose from 2.3% to
  3.7% of the cells.
- Five windows with rerouted wires of two nets (`net3651`, `net2668`) over
  the egress stores have not been checked by the drc deck: in 58 draws the
  sign-off command never took a window over a store.
- The testbench's probe, which confirms the stage of the previous word and
  the free words at each type header, is built only by `tb/run_bench.sh`. The
  sign-off bench checks the same cases at the pins and counters alone.
- The bump map (40 um pitch, 16 um pads, rows shared by both rails) is our
  package assumption, not a package drawing.
- Sign-off counts each store at its Liberty power plus the specification's
  1.5 mW, 4.5 mW in all, so its drop is pessimistic for a memory that draws
  1.5 mW.
- The test-mode power rests on one random pattern and one capture.
- 142 of the 345 drc windows have never been checked by the deck on the
  layout of release 1.1, by r11's count. That count placed each window by the
  median centre of its layers, which can put a window over a store into its
  neighbour, so it may be off by a few windows.
- The worst setup slack fell from +59.9 ps to +23.4 ps with the new pin
  placement (a counter increment in `u_core_counters`); it is met at every
  corner.

## Building

The test command is `make -j2 ci` (what `.ci/run` calls on a clean checkout). It
renders every document, runs the sign-off command's function checks (lock,
design, bench, coverage, mutants) on the frozen design and (design, bench,
coverage, mutants) on the ECO's patched design, synthesis, the flow through global
placement with the floorplan and scan check and its moved-pin fault run,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF. On a clean checkout of commit 7cc9d87, with an
empty HOME and the machine otherwise idle, `.ci/run` took 11 min 52 s, and
14 min 17 s on commit 9ab18dc with documents being edited beside it. On
commit a259772 it took 9 min 26 s beside the two sign-off runs of r12, and
on the release commit 2eea1f9, now with the ECO's function checks, 16 min
6 s beside the two runs of r14. The two mutation checks run beside
synthesis, placement and equivalence.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/synth/` (`FIFO_DEPTH=N` for another depth) |
| `make floorplan`, `make place` | The flow into `build/flow/`, checked against the floorplan and scan targets |
| `make cts`, `make route`, `make final` | Clock trees, routing, fill and the flow's final database |
| `make eco` | The ECO on the routed design (static test nets, hold in shift), its final database and GDS; `build/flow/results/final.def` and `final.gds`, the layout of release 1.1 |
| `make eco-accept` | The functional ECO of release 1.2 on that database: patched sources in `build/eco_accept/src`, their synthesis, the netlist step, placement, repair and routing of the change; `build/flow/results/accept_final.def` and `accept_final.gds` |
| `make placed-timing` | Worst setup and hold slack of each clock in each mode at the slow corner, after placement |
| `make hold-list` | Endpoints under the 10 ps hold margin at FF, each mode timed alone |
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
| `make bench` | The testbench in Verilator, every run or those named |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make function-eco` | The same function checks on the ECO's patched RTL, testbench and model |
| `make equivalence` | Equivalence of the synthesized netlist, or of `NETLIST=path` with scan held off |
| `make signoff` | Release 1.2 from a clean checkout: release 1.1 rebuilt to GDS, the functional ECO, our checks on the ECO design, equivalence of both netlists, and the whole sign-off run of `signoff/lumbyn_gfp_eco_accept.toml` (`SIGNOFF_ARGS=--record` to record its figures) |
| `make signoff-base` | Release 1.1's level and the whole sign-off run of `signoff/lumbyn_gfp.toml` |
| `make ci` | What CI runs |

A flow stage is redone when the content of its inputs changes. `build/` should
be a link to a folder outside the checkout. The project needs the installed
`signoff` command (the project's sign-off), Verilator, OpenROAD-flow-scripts
with the asap7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).
