include = ["signoff/retimer.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
name = "retimer-1.2"
design = "build/eco-1.2/src/design.json"

[files]
synth = "build/eco-1.2/synth/retimer.v"
def = "build/eco-1.2/final.def"
gds = "build/eco-1.2/final.gds"

# A functional ECO on the release 1.1 layout: the outline, the pins and every placed cell of the start stay, but
# for the cells that the patch takes out and the spare cells that it adds.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_059552_", "_072905_"]
reason = "the patch removes two gates whose logic the new foreground rule and register read replace (_059552_, an AND4, and _072905_, an AND5); spare cells are added on free sites"

# no start cell moved or resized, and none removed but the two above
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 2
