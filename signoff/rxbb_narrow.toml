include = ["signoff/rxbb_common.toml", "signoff/rxbb_feed_narrow.toml"]
design = "design.json"
name = "rxbb-narrow"

[files]
synth = "build/base/synth/rxbb.v"
def = "build/narrow/final/rxbb.def"
gds = "build/narrow/final/rxbb.gds"

# the east tenth of the base's die is ceded at full height
[[goal]]
figure = "die_width_um"
min = 2870
max = 2875.392

# an eco on the base: the same logic and the same pins in the same order on every edge
[frozen]
start = "build/base/final/rxbb.def"
keep = ["logic", "ports", "pin_order"]
reason = "the narrow revision re-places the base's netlist in a narrower outline; only the clock tree, repair buffers and sizes may differ"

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
