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

**Release 2.0 (power recovery by functional clock gating) is in progress.**
Release 1.2, commit 2eea1f9, is the last signed-off release, and the figures
in the table below are its figures. Main no longer builds release 1.2's
layout: its change to the deframer, which release 1.2 applied as an ECO
patch on the routed database of release 1.1, is now part of `rtl/`, and its
testbench cases are part of `tb/`. The testbench and the reference model are
locked beside the limits since release 1.2, so `signoff run` compares `tb/`
and `model/` with the locked copies, and the list of open items is
`tb/pending`.

The RTL freeze of commit e6aa501 is lifted for release 2.0, because the
sign-off power report of release 1.2 (71.38 mW, run r13) is over the
specification's new 50 mW. The freeze is declared again after the first
full pass of release 2.0.

Releases 1.0 (commit e20c123), 1.1 (commit a259772) and 1.2 (commit
2eea1f9) stay buildable from their commits: `make signoff` on a clean
checkout of each rebuilds it and runs its sign-off configuration. Their `tb/`
differs from the locked testbench of today, so on those checkouts `signoff
lock` and a `--release` run now fail; every other check runs as recorded.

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
release 1.1, and its sign-off run, unless a row names another run. Run r14
rebuilt the same DEF and GDS bytes from clean checkouts of the release commit
2eea1f9 and gave every figure of the table again. The test-mode and
bump-offset figures are estimates from our own scripts on the layout of
release 1.1. Each run is described in [runs/](runs/index.rst), and the
release 1.2 record lists what was closed then and its known weaknesses.

Closed for release 2.0:

- The lock: release 1.2's RTL change and testbench cases are folded into
  `rtl/` and `tb/`, `tb/` and `model/` equal the locked copies, and the list
  of open items moved to `tb/pending` (empty).
- The 15 tie cells without a load that the floorplan step of release 1.1
  left on the scan outputs are removed in that step itself.

Open for release 2.0:

- Power analysis of release 1.2 by unit and class, and the enable duty of
  each candidate bank, in the specification.
- Clock gating in the RTL, with the enable rule checked in a bench file beside
  the locked testbench.
- Outline from 2.0's trial synthesis, spare cells, clock trees with the
  gates, and the layout of release 2.0.
- Release 2.0 sign-off, with power at most 50 mW as a goal, and every
  target of release 1.2 held.

## Building

The test command is `make -j2 ci` (what `.ci/run` calls on a clean checkout). It
renders every document, runs the sign-off command's function checks (lock,
design, bench, coverage, mutants), synthesis, the flow through global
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
| `make equivalence` | Equivalence of the synthesized netlist, or of `NETLIST=path` with scan held off |
| `make signoff` | The level from a clean checkout: synthesis to GDS with the routed-design ECO, our own checks, equivalence of the final netlist, and the whole sign-off run of `signoff/lumbyn_gfp.toml` (`SIGNOFF_ARGS=--record` to record its figures) |
| `make ci` | What CI runs |

A flow stage is redone when the content of its inputs changes. `build/` should
be a link to a folder outside the checkout. The project needs the installed
`signoff` command (the project's sign-off), Verilator, OpenROAD-flow-scripts
with the asap7 platform, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).
