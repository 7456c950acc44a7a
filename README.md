# Lumbyn-GFP

Lumbyn-GFP maps four 10GBASE-R clients into GFP-F frames for an ODU2 line and
back, with preamble and ordered-set transparency. It is one of ten slices of a
400G muxponder and is implemented flat on ASAP7 as the block `lumbyn_gfp`, with
eight `fakeram_256x64` frame stores, at 1.0625 GHz on the line side and
644.53125 MHz on the client side. The specification is in [doc/](doc/index.rst):
the plan (`doc/plan.rst`), the interface document (`doc/interface.rst`), the
unit interfaces and the design review table.

![Placed lumbyn_gfp](doc/images/placed.png)

The picture shows the placed design of run r04: ingress stores along the north
edge, egress stores along the south edge, the M8/M9 power mesh over the
rows, client pins on the west edge and line pins on the east edge.

## Status

The RTL, the testbench, the constraints and the flow through detailed placement
are in place and checked. The block is not signed off: clock trees, routing and
the full sign-off run are open.

| Target (from the specification) | Measured | Run |
|---|---|---|
| clk_core 1.0625 GHz (941.2 ps), placed WNS within 5% in every mode | +36.5 ps (func, capture), +578.8 ps (shift) | r04, slow corner, ideal clocks |
| clk_cli 644.53125 MHz (1,551.5 ps), placed WNS within 5% in every mode | +327.6 ps (func, capture), +1,173.1 ps (shift) | r04 |
| Mapper throughput, 1,000 blocks per 1,000 clk_cli cycles | 1,000 | bench workload on the RTL, sign-off run fn2 |
| Demapper throughput, 1,000 blocks per 1,000 clk_cli cycles | 1,000 | bench workload, fn2 |
| Latency, terminate block to first core-header word, at most 16 ns | 11,992 ps on the RTL; not yet measured on the netlist | bench workload, fn2 |
| About 50,000 placed cells | 68,859 synthesized at FIFO_DEPTH 6 (the smallest accepted depth), 72,485 placed | r04 (r01: 70,964 at depth 8) |
| SLVT at most 28% of cells | 2.2% placed | r04 |
| Starting utilization 54%, 1.5:1 outline | 54.0% at the floorplan, 55.5% placed; core 216.65 x 143.10 um, die 220.97 x 147.42 um (1.50:1) | r04 |
| Scan: 16 chains, each in one domain | 16 chains flushed in simulation, 17,034 flip-flops | r04 |
| OCC: exactly the programmed pulses, none in shift | 1 and 2 pulses on both OCCs, none in shift, netlist simulation | r04 |
| No control output unknown after reset | four-state netlist simulation passes (synthesized and placed) | r04 |
| Skew 80 ps, insertion 350 ps, IR drop 3%, routing on M1 to M7 | not measured: no clock tree or routing in a landed run | open |

Figures come from commit 8249ac7 (run r04) unless a row names another run;
each run is described in [runs/](runs/index.rst).

Closed:

- Specification with derived sizes and margins, interface document, review
  table with every finding of both reviews.
- Full RTL, one module per file, all eight stores instantiated; FIFO_DEPTH 6.
- Reference model and a self-checking top-level testbench of eleven short runs,
  passing in the sign-off command's bench check.
- Constraints for func, shift and capture; the early sign-off run on the placed
  DEF passes its sdc, constrained, exceptions and placement checks.
- Flow through detailed placement: floorplan, pins, power grid, scan swap and
  stitch by location, placement and repair; equivalence of the placed,
  scan-stitched netlist with the RTL (scan_en held at 0).
- The project's own netlist checks: scan flush, four-state reset, OCC pulses,
  utilization and SLVT share.

Open (each also listed in `signoff/pending` where the sign-off command sees it):

- Clock trees, routing, GDS and the full sign-off run in every mode and corner.
- Latency measured on the netlist under full load, coverage and gate-level
  simulation.
- The clk_cli period in the specification's limits (1.5516 ns) is longer than
  644.53125 MHz gives (1.55152 ns); the constraints use 1.5515 ns.

## Building

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It
runs the sign-off command's function checks (lock, design, bench, mutants),
synthesis, the flow through global placement with the floorplan and scan check,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/synth/` (`FIFO_DEPTH=N` for another depth) |
| `make floorplan`, `make place` | The flow into `build/flow/`, checked against the floorplan and scan targets |
| `make placed-timing` | Worst setup and hold slack of each clock in each mode at the slow corner |
| `make bench` | The testbench in Verilator, every run or those named |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make eqcheck` | Equivalence of the synthesized netlist, or of `NETLIST=path` with scan held off |
| `make ci` | All of the above that CI runs |

`build/` should be a link to a folder outside the checkout. The project needs
the installed `signoff` command (the project's sign-off), Verilator,
OpenROAD-flow-scripts with the asap7 platform, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst).
