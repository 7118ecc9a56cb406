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

# the bench's own macro models, with the self-test's fault plan and pin rules
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rxbb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/rxbb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/rxbb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/rxbb_sram_models.sv"]

[[fault]]
patch = "tests/faults/mbist_compare_disabled.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_ascending.patch"
fails = "bench"
