# Release 2.1: Local Fault in place of idle blocks, a metal-only change on the
# routed database of release 2.0
include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp_lf.crossings.toml",
  "signoff/lumbyn_gfp.common.toml"]
name = "lumbyn_gfp_lf"
design = "build/lf/design.json"
patience = 3

[files]
synth = "build/lf/synth/lumbyn_gfp.v"
def = "build/flow/results/lf_final.def"
gds = "build/flow/results/lf_final.gds"

[[goal]]
figure = "power_mw"
max = 50

# Metal-only change: release 2.0's cells, places, pins and outline stay, and
# so do the routing layers that the change does not use
[frozen]
start = "build/flow/results/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.1 is made on release 2.0's routed database with its spare cells; new wiring is on M2 to M4, and four cut register inputs and the rerouted nets also lose wires on M5 and M6"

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

# The mapping changes the pins of 100 nets (42 new, 36 of release 2.0 and 22
# spare tie nets; make lf-eco lists them) and routes those alone, with every
# other wire held as fixed shapes. The margin of 5 nets is for no expected
# case: a net rerouted beyond the list is a fault of the routing step.
[[goal]]
figure = "nets_rerouted"
max = 105

[[coverage.exclude]]
module = "gfp_counters"
text = ["if (low_full) begin"]
reason = "the carry into a counter's high half needs 65,536 events of one counter, beyond any bench run; make counter-check covers it"

[[extra_bench]]
top = "lumbyn_gfp_extra_tb"
files = ["build/lf/src/model/gfp_model_pkg.sv", "build/lf/src/tests/extra/lumbyn_gfp_extra_tb.sv"]
plusargs = ["+test=lanes", "+test=queue", "+test=hunt", "+test=cover"]


# The rule taken out of the patched encoder must fail the bench
[[fault]]
patch = "tests/faults/lf_rule_removed.patch"
fails = "bench"
