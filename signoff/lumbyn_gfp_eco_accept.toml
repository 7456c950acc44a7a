include = ["signoff/lumbyn_gfp.limits.toml", "signoff/power_sources.toml", "signoff/lumbyn_gfp.common.toml",
  "signoff/lumbyn_gfp_eco_accept.frozen.toml"]
name = "lumbyn_gfp_eco_accept"
design = "build/eco_accept/design.json"
patience = 3

[files]
synth = "build/eco_accept/synth/lumbyn_gfp.v"
def = "build/flow/results/accept_final.def"
gds = "build/flow/results/accept_final.gds"
