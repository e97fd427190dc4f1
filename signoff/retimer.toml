include = ["signoff/retimer.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/synth/retimer.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
