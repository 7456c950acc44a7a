include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/lumbyn_gfp.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
