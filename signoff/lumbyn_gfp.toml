include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/lumbyn_gfp.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# Release 2.0: power at sign-off's workload, from 71.4 mW in release 1.2
[[goal]]
figure = "power_mw"
max = 50

# The high half of a split counter moves once in 65,536 events of its
# counter, which no bench run reaches. make counter-check takes every
# counter through eight wraps of its low half against a plain count.
[[coverage.exclude]]
module = "gfp_counters"
text = ["if (low_full) begin"]
reason = "the carry into a counter's high half needs 65,536 events of one counter, beyond any bench run; make counter-check covers it"

# Cases that the locked bench leaves out: back-to-back frames that move the
# encoder between lane 0 and lane 4 starts, descriptor-queue entries read
# after they wait, a core header found at each byte alignment, ordered sets
# in lane 4 and bad O codes, a frame cut while the ingress FIFO is full,
# PLI-4 frames in HUNT and SYNC, and the OCC counts held without scan_en
[[extra_bench]]
top = "lumbyn_gfp_extra_tb"
files = ["model/gfp_model_pkg.sv", "tests/extra/lumbyn_gfp_extra_tb.sv"]
plusargs = ["+test=lanes", "+test=queue", "+test=hunt", "+test=cover"]
