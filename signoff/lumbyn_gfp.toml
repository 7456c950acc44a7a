# Release 3.1: the RTL of release 2.2 with the parser's in-frame state taken
# only from a start that begins a frame, the hunt passing each word on as it
# comes (release 3.0), the payload area of a short frame ended at its PLI and
# a start written in place of a leftover abort (release 3.1), laid out from
# synthesis on
include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp.crossings.toml",
  "signoff/lumbyn_gfp.common.toml"]
design = "build/release/design.json"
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
files = ["build/release/src/model/gfp_model_pkg.sv", "build/release/src/tests/extra/lumbyn_gfp_extra_tb.sv"]
plusargs = ["+test=lanes", "+test=queue", "+test=hunt", "+test=cover"]

# Each of the eight changes since release 2.0, taken out, must fail the bench
[[fault]]
patch = "tests/faults/parser_start_follow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hunt_ahead_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/egress_wait_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/local_fault_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_area_to_lane7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abort_takes_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abort_takes_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/set_leaves_abort.patch"
fails = "bench"
