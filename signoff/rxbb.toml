include = ["signoff/rxbb_common.toml", "signoff/rxbb_feed_$variant.toml"]
design = "design.json"
name = "rxbb-$variant"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/rxbb.v"
def = "build/$variant/final/rxbb.def"
gds = "build/$variant/final/rxbb.gds"

# the base keeps its frozen outline, so its die may not narrow
[[goal]]
figure = "die_width_um"
min = 3194.875
