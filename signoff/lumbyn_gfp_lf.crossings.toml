# Release 2.1's crossings, ahead of the release's own so that they take the
# spare-cell synchronizers
# Local Fault flags: each client's hunt state into a spare-cell pair on
# clk_cli. The first stage's AO22 takes the chain's scan input while scan_en
# is high; scan_en is static in every mode that times the crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_hunt.state"]
to = ["spare_16_dff", "spare_23_dff", "spare_22_dff", "spare_30_dff"]
gated_by = ["scan_en"]
reason = "each client's in_sync bit into its own pair of spare flip-flops on one clk_cli leaf, the first stage behind an AO22 scan mux"

# The core domain's reset into a spare-cell pair on clk_cli, which shows the
# core in reset to the encoder without clk_core edges
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_core.stages[1]"]
to = ["spare_8_dff"]
gated_by = ["scan_en"]
reason = "the core reset, set by rst_core_n without clk_core edges, into a pair of spare flip-flops on one clk_cli leaf, the first stage behind an AO22 scan mux"
