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
