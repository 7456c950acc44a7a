# Release 2.2: a frame starts only with its end or a second entry in its
# egress FIFO, a metal-only change on the routed database of release 2.1
include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp_lf.crossings.toml",
  "signoff/lumbyn_gfp.common.toml"]
name = "lumbyn_gfp_start"
design = "build/start/design.json"
patience = 3

[files]
synth = "build/start/synth/lumbyn_gfp.v"
def = "build/flow/results/start_final.def"
gds = "build/flow/results/start_final.gds"

[[goal]]
figure = "power_mw"
max = 50

# Metal-only change: release 2.1's cells, places, pins and outline stay, and
# so do the routing layers that the change does not use
[frozen]
start = "build/flow/results/lf_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 is made on release 2.1's routed database with its spare cells; new wiring is on M2 to M4, and the rerouted flag and comparison nets also lose wires on M5 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The mapping changes the pins of 53 nets (20 new, 24 of release 2.1 and 9
# spare tie nets; make start-eco lists them) and routes those alone, with
# every other wire held as fixed shapes. The margin of 3 nets is for no
# expected case: a net rerouted beyond the list is a fault of the routing step.
[[goal]]
figure = "nets_rerouted"
max = 56

[[coverage.exclude]]
module = "gfp_counters"
text = ["if (low_full) begin"]
reason = "the carry into a counter's high half needs 65,536 events of one counter, beyond any bench run; make counter-check covers it"

[[extra_bench]]
top = "lumbyn_gfp_extra_tb"
files = ["build/start/src/model/gfp_model_pkg.sv", "build/start/src/tests/extra/lumbyn_gfp_extra_tb.sv"]
plusargs = ["+test=lanes", "+test=queue", "+test=hunt", "+test=cover"]

# The wait taken out of the start gate must fail the bench
[[fault]]
patch = "tests/faults/start_wait_removed.patch"
fails = "bench"

# The Local Fault rule of release 2.1 taken out must still fail it
[[fault]]
patch = "tests/faults/start_lf_rule_removed.patch"
fails = "bench"
