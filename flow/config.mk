export DESIGN_NAME = rxbb
export DESIGN_NICKNAME = rxbb
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export SDC_FILE = $(FUNC_SDC_FILE)
export RXBB_SDC = $(FUNC_SDC_FILE)

# macros
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_REF)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_REF)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export LOAD_ADDITIONAL_FILES = 0

# corners, the srams' fast view is characterized at -55 C. repair times the cells' liberty of the flow
# platform (revision 0.1.3, which sign-off reads) and of the kit (0.1.4, which chip integration reads),
# and works to the worse of the two
export CORNERS = slow fast kit_slow kit_fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export KIT_SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export KIT_FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

export DONT_USE_CELLS += sg13g2_ebufn_* sg13g2_einvn_*

# core size from the synthesized area with every flop as its scan twin, 55% utilization at 1.6:1
UTILIZATION = 0.55
SCAN_FLOP_GROWTH_UM2 = 14.515
ASPECT = 1.6
CELL_AREA := $(shell awk '$$1 == "cell_area_um2" {print $$2}' $(SYNTH_AREA_FILE) 2>/dev/null)
MACRO_AREA := $(shell awk '$$1 == "macro_area_um2" {print $$2}' $(SYNTH_AREA_FILE) 2>/dev/null)
FLOPS := $(shell awk '$$1 == "flops" {print $$2}' $(SYNTH_AREA_FILE) 2>/dev/null)
ifeq ($(FLOPS),)
$(error no synthesized area in $(SYNTH_AREA_FILE), run synthesis first)
endif
CORE_WIDTH := $(shell awk 'BEGIN {w = sqrt($(ASPECT) * ($(CELL_AREA) + $(FLOPS) * $(SCAN_FLOP_GROWTH_UM2) + $(MACRO_AREA)) / $(UTILIZATION)); printf "%.2f", int(w / 0.48 + 0.5) * 0.48}')
CORE_HEIGHT := $(shell awk 'BEGIN {printf "%.2f", int($(CORE_WIDTH) / $(ASPECT) / 3.78 + 0.5) * 3.78}')

# the outline frozen at rtl freeze, from the area placed after repair and the tree (specification,
# section Floorplan); FROZEN_OUTLINE=0 sizes the core from synthesis instead, as before the freeze
export FROZEN_OUTLINE ?= 1
ifeq ($(FROZEN_OUTLINE),1)
CORE_WIDTH := 3164.16
CORE_HEIGHT := 1976.94
endif

# the narrow revision cedes the east tenth of the die at full height, on the site grid
export NARROW ?= 0
ifeq ($(NARROW),1)
CORE_WIDTH := 2844.48
endif

# margins on the site and row grids
MARGIN_X_UM = 15.36
MARGIN_Y_UM = 15.12
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.2f", $(CORE_WIDTH) + 2 * $(MARGIN_X_UM)}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.2f", $(CORE_HEIGHT) + 2 * $(MARGIN_Y_UM)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(MARGIN_X_UM) $(MARGIN_Y_UM) \
	$(shell awk 'BEGIN {printf "%.2f %.2f", $(MARGIN_X_UM) + $(CORE_WIDTH), $(MARGIN_Y_UM) + $(CORE_HEIGHT)}')

# floorplan, with every pin from the revision's release 1.1 pin list
export PIN_CONTRACT = $(abspath $(FLOW_DIR)../eco/rxbb_$(if $(filter 1,$(NARROW)),narrow,base)_1.1_pins.csv)
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export REPAIR_SETTINGS = $(abspath $(FLOW_DIR)../tools/keep_logic.tcl)
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export MACRO_PLACE_HALO = 20 20
export REMOVE_ABC_BUFFERS = 1
export EAST_FREE_SHARE = 0.1
export SCAN_CHAINS = 16
export SCAN_APB_CHAINS = 1

# placement, with repair margins because sign-off's extraction loads pins a few percent more
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)anchors.tcl
# the narrow revision keeps the base's chains, so that its scan patterns stay the base's
ifeq ($(NARROW),1)
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
else
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
endif
# spare flops take their neighbours' clock once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)spare_clocks.tcl
export PLACE_DENSITY_LB_ADDON = 0.2
export PRE_RESIZE_TCL = $(FLOW_DIR)long_nets.tcl
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# repair goes on to 0.3 ns of setup slack, because the flow's parasitics read paths about that much
# faster than sign-off's extraction (+0.35 against +0.044 ns on the west strip's worst path)
export SETUP_SLACK_MARGIN = 0.3

# the narrow revision's denser routing detours more than the flow's estimate shows: its first run read
# -0.24 ns at sign-off on a path at +0.36 ns in the flow, and slews 21% above the flow's repair target
ifeq ($(NARROW),1)
export SETUP_SLACK_MARGIN = 0.5
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
endif

# the placer weighs congestion against every track of a layer, while global routing keeps 39 of the 64
# tracks that a gcell of Metal2 to Metal5 holds after the adjustments in fastroute.tcl. the narrow
# revision's placement, whose routes overflow the adjusted capacity about twice as much as the base's,
# makes room for wires at that share
ifeq ($(NARROW),1)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.61
endif

# routing, signals on Metal2 to Metal5 above the Metal1 pins and rails
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_pre.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
