include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp.common.toml",
  "signoff/lumbyn_gfp_eco_accept.frozen.toml"]
name = "lumbyn_gfp_eco_accept"
design = "build/eco_accept/design.json"
patience = 3

[files]
synth = "build/eco_accept/synth/lumbyn_gfp.v"
def = "build/flow/results/accept_final.def"
gds = "build/flow/results/accept_final.gds"

# Bounds on the ECO, from the netlist step's comparison of the changed
# synthesis with the routed design of release 1.1, before placement: 93 gates
# of the new netlist come, 100 cells go (18 of them registers), 226 nets
# change pins. The layout of release 1.1 also holds 15 tie cells without a
# load, which the ECO removes.

# No cell of release 1.1 moves
[[goal]]
figure = "cells_moved"
max = 0

# The 100 cells that go, the 15 dead ties, and up to 5 buffers that setup
# repair may take out
[[goal]]
figure = "cells_removed"
max = 120

# Twice the 93 gates that come, for the buffers and copies of repair
[[goal]]
figure = "cells_added"
max = 186

# Threshold-voltage swaps in place on paths that fail after the new cells are
# repaired. Those paths run through the ac stage and the descriptor counters
# of the deframer, whose synthesized netlist holds about 13,000 cells.
[[goal]]
figure = "cells_resized"
max = 2000

# The 226 nets that change pins, the nets of repair's new cells, and the
# neighbours whose wires the router moves while it routes them
[[goal]]
figure = "nets_rerouted"
max = 2000
