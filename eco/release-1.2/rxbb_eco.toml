include = ["signoff/rxbb_common.toml", "signoff/rxbb_feed_$variant.toml"]
design = "eco/design.json"
name = "rxbb-eco-$variant"

[vars]
variant = "base"

# release 1.2: the patched rtl's netlist as reference, the layout after the change in metal
[files]
synth = "build/change/synth/rxbb.v"
def = "build/$variant/change/final/rxbb.def"
gds = "build/$variant/change/final/rxbb.gds"

# release 1.1's final layout of the same revision, whose base layers are on masks
[frozen]
start = "build/$variant/final/rxbb.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["TopVia1", "TopMetal1"]
reason = "the change uses spare cells already placed and rewires them on Metal1 to Metal5 and Via1 to Via4; the grid's TopMetal1 and its vias are held, and the mask digests hold every other layer"

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
