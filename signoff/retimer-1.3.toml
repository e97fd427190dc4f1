include = ["signoff/retimer.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
name = "retimer-1.3"
design = "build/eco-1.3/src/design.json"

[files]
synth = "build/eco-1.3/synth/retimer.v"
def = "build/eco-1.3/final.def"
gds = "build/eco-1.3/final.gds"

# A change of metal alone on the release 1.2 layout: every cell and fill cell stays in its place, and the
# supply layers stay as they are.
[frozen]
start = "build/eco-1.2/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# no cell added, removed, resized or moved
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
