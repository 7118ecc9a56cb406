TOP := rxbb
# layouts repeat exactly at a fixed thread count; release 2.0 was closed at six
THREADS := 6
VARIANT ?= base
export FROZEN_OUTLINE ?= 1
BUILD := build/$(VARIANT)
SYNTH_DIR := $(BUILD)/synth

# the narrow revision is an eco on the base's placed database, with the base's netlist
ifeq ($(VARIANT),narrow)
export NARROW := 1
SYNTH_DIR := build/base/synth
BASE_RESULTS := build/base/pnr/results/ihp-sg13g2/rxbb/base
BASE_DIE_WIDTH = $(word 3,$(shell $(PNR_MAKE) -s NARROW=0 print-DIE_AREA | sed -n 's/^DIE_AREA: //p'))
endif

NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_AREA := $(SYNTH_DIR)/$(TOP).area
FUNC_SDC := constraints/rxbb_func.sdc
SHIFT_SDC := constraints/rxbb_shift.sdc
PNR_WORK := $(BUILD)/pnr
RESULTS := $(PNR_WORK)/results/ihp-sg13g2/$(TOP)/base
ECO_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/$(TOP)/eco
PLACED_DEF := $(BUILD)/placed.def
FINAL_DIR := $(BUILD)/final
STUB_FILE := $(BUILD)/stub/rxbb_stub.v

# rtl from design.json; STUB=1 takes the bring-up stub from the build folder
ifeq ($(STUB),1)
RTL_FILES := $(STUB_FILE)
else
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
RTL_LIST := $(SYNTH_DIR)/rtl.list
$(shell mkdir -p $(SYNTH_DIR); echo "$(RTL_FILES)" | cmp -s - $(RTL_LIST) || echo "$(RTL_FILES)" > $(RTL_LIST))

SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM_REF)/lef/$(m).lef)
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)

# the cells' liberty that the flow and sign-off read, for every timing outside the flow too
CELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

TIME = /usr/bin/time -f '$@ %e s %M kB' -a -o $(BUILD)/runtime.log

# the newest final netlist: after the eco, or routed
newest = $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)) | head -n 1))
EQUIV_NETLIST = $(or $(call newest,$(ECO_RESULTS)/6_final.v $(RESULTS)/6_final.v),$(RESULTS)/6_final.v)

# a setting of the flow as the stock make flow sees it
FLOW_SETTING = $(shell $(PNR_MAKE) -s print-$(1) | sed -n 's/^$(1): //p')

include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk

HOOKS := flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl \
	flow/scan_swap.tcl tools/keep_logic.tcl eco/rxbb_base_1.1_pins.csv eco/rxbb_narrow_1.1_pins.csv

.PHONY: synth floorplan place cts route final eco handoff pins drc-extra check picture clean clock-check clock-check-cts clock-check-bad ci \
	signoff signoff-revision release
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(PLACED_DEF)
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds

ifneq ($(VARIANT),narrow)
# netlist import, with a wrapper so the shared constraint file is found
$(RESULTS)/1_synth.odb: $(NETLIST) $(FUNC_SDC) constraints/rxbb_common.sdc flow/config.mk
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/$(FUNC_SDC)' > $(RESULTS)/1_2_yosys.sdc
	$(TIME) $(PNR_MAKE) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(HOOKS)
	$(TIME) $(PNR_MAKE) do-floorplan
else
# narrow floorplan from the base's placed database: new die, core, rows and tracks, east pins on the new
# edge, the grid again, every standard cell unplaced. it starts from the base's chains and final pins
# before any repair, because the base's repair buffers were fitted to the base's placement. its spare flops
# take the clock nets that the base's placement chose for them.
$(BASE_RESULTS)/3_2_place_iop.odb $(BASE_RESULTS)/spare_clocks.txt:
	$(MAKE) VARIANT=base place

$(RESULTS)/2_floorplan.odb: $(BASE_RESULTS)/3_2_place_iop.odb $(BASE_RESULTS)/spare_clocks.txt flow/narrow.tcl \
	  flow/spares.tcl $(HOOKS)
	mkdir -p $(RESULTS) $(PNR_WORK)/logs/ihp-sg13g2/$(TOP)/base
	cp $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.sdc $(BASE_RESULTS)/spare_clocks.txt $(RESULTS)/
	cp $(BASE_RESULTS)/2_floorplan.sdc $(RESULTS)/2_floorplan.sdc
	NARROW_BASE_DB=$(CURDIR)/$< NARROW_OUT_DB=$(CURDIR)/$@ NARROW_REPAIR_SETTINGS=tools/keep_logic.tcl \
	$(foreach setting,DIE_AREA CORE_AREA PLACE_SITE MAKE_TRACKS FASTROUTE_TCL FOOTPRINT_TCL PIN_CONTRACT PDN_TCL \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
	  $(setting)="$(call FLOW_SETTING,$(setting))") \
	  $(TIME) $(call run_router,flow/narrow.tcl,$(PNR_WORK)/logs/ihp-sg13g2/$(TOP)/base/2_narrow.log)
endif

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/anchors.tcl flow/spares.tcl flow/spare_clocks.tcl flow/scan_stitch.tcl \
	  flow/long_nets.tcl
	$(TIME) $(PNR_MAKE) do-place

$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts.tcl flow/macro_clocks.tcl
	$(TIME) $(PNR_MAKE) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/long_nets.tcl flow/rc.tcl flow/global_route_pre.tcl
	$(TIME) $(PNR_MAKE) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(TIME) $(PNR_MAKE) do-finish

$(FINAL_DIR)/$(TOP).def: $(RESULTS)/6_final.odb
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef

# the gds is merged beside the results, where the layer file finds its lefs
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	$(TIME) $(PNR_MAKE) do-gds
	cp $(RESULTS)/6_final.gds $@

# last repairs on the routed layout against sign-off's parasitics, then its report and gds in place of final's
ECO_SPEF_DIR ?= build/signoff/$(VARIANT)/pre-eco/parasitics

# the narrow revision's mean clk arrival as its eco measures it (slow corner, late derate, sign-off's
# parasitics before the eco), in run 22. the base's tree, the earlier one, is padded at its root to it, and
# the narrow revision's clock check holds the two revisions' final layouts within the specification's 0.10 ns.
ECO_CLOCK_MEAN := $(if $(filter base,$(VARIANT)),2.564)

eco: $(FINAL_DIR)/$(TOP).gds flow/eco.tcl flow/rc.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_IN=$(CURDIR)/$(RESULTS)/6_final.odb ECO_OUT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(CURDIR)/$(FUNC_SDC) \
	ECO_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ECO_WIRE_RC=$(CURDIR)/flow/rc.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF_DIR)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF_DIR)/fast_1p32V_m40C.spef \
	ECO_SLOW_LIBS="$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	ECO_FAST_LIBS="$(CELL_FAST_LIB) $(MACRO_FAST_LIBS)" \
	ECO_KIT_SLOW_LIBS="$(KIT_CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	ECO_KIT_FAST_LIBS="$(KIT_CELL_FAST_LIB) $(MACRO_FAST_LIBS)" ECO_CLOCK_MEAN=$(ECO_CLOCK_MEAN) \
	  $(call run_router,flow/eco.tcl,$(ECO_RESULTS)/eco.log)
	$(TIME) $(PNR_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds

# hand-off views of the final layout: gds, abstract, a timing model and stand-alone constraints for each corner
# from its own session, netlists, sign-off's parasitics, the constraints and the pin order
HANDOFF := $(BUILD)/handoff
HANDOFF_DB := $(ECO_RESULTS)/6_final.odb
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/whole/parasitics
HANDOFF_RUN = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $(HANDOFF))
HANDOFF_LIBS_slow = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
HANDOFF_LIBS_fast = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)
HANDOFF_SPEF_slow = $(abspath $(HANDOFF_SPEF_DIR))/slow_1p08V_125C.spef
HANDOFF_SPEF_fast = $(abspath $(HANDOFF_SPEF_DIR))/fast_1p32V_m40C.spef
HANDOFF_CORNER_ENV = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(1))
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow fast,rxbb_$(mode)_$(corner).sdc))

# timing models for both revisions of the cells' liberty, each named by the revision in its header:
# the flow's copy (0.1.3), which sign-off times, and the kit's (0.1.4)
HANDOFF_MODEL_LIBS_platform_slow = $(HANDOFF_LIBS_slow)
HANDOFF_MODEL_LIBS_platform_fast = $(HANDOFF_LIBS_fast)
HANDOFF_MODEL_LIBS_kit_slow = $(KIT_CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
HANDOFF_MODEL_LIBS_kit_fast = $(KIT_CELL_FAST_LIB) $(MACRO_FAST_LIBS)
HANDOFF_MODELS := $(foreach revision,rev013 rev014,$(foreach corner,slow fast,rxbb_$(corner)_$(revision).lib))
define handoff_model
	$(HANDOFF_RUN) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(HANDOFF_MODEL_LIBS_$(1)_$(2))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_STEP=timing $(call run_router,flow/handoff.tcl,$(HANDOFF)/timing_$(1)_$(2).log)

endef

# the reference pins of the port budgets are picked at each corner, so every mode and corner gets its own file,
# read back in a session without the sign-off procedures
define handoff_sdc
	$(HANDOFF_RUN) $(call HANDOFF_CORNER_ENV,$(2)) HANDOFF_STEP=sdc HANDOFF_MODE=$(1) \
	  HANDOFF_SDC=$(abspath constraints/rxbb_$(1).sdc) $(call run_router,flow/handoff.tcl,$(HANDOFF)/sdc_$(1)_$(2).log)
	$(HANDOFF_RUN) $(call HANDOFF_CORNER_ENV,$(2)) HANDOFF_STEP=sdc_read HANDOFF_MODE=$(1) \
	  $(call run_router,flow/handoff.tcl,$(HANDOFF)/sdc_read_$(1)_$(2).log)

endef

handoff:
	test -s $(HANDOFF_DB) || { echo "handoff: FAIL: $(HANDOFF_DB) is missing, run make signoff first"; exit 1; }
	test -s $(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef || { echo "handoff: FAIL: no sign-off parasitics in $(HANDOFF_SPEF_DIR)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_STEP=abstract $(call run_router,flow/handoff.tcl,$(HANDOFF)/abstract.log)
	$(foreach set,platform kit,$(foreach corner,slow fast,$(call handoff_model,$(set),$(corner))))
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call handoff_sdc,$(mode),$(corner))))
	cp $(FINAL_DIR)/$(TOP).gds $(HANDOFF)/
	cp $(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef $(HANDOFF)/rxbb_slow.spef
	cp $(HANDOFF_SPEF_DIR)/fast_1p32V_m40C.spef $(HANDOFF)/rxbb_fast.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) constraints/rxbb_common.sdc $(HANDOFF)/
	for view in rxbb.gds rxbb.lef rxbb.v rxbb_pg.v rxbb_pins.csv rxbb_slow.spef rxbb_fast.spef \
	  $(HANDOFF_MODELS) $(HANDOFF_SDCS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: FAIL: $$view is empty or missing"; exit 1; }; done
	ls -l $(HANDOFF)

# stand-alone constraints against the project's: the same worst setup and hold slack, and the same slack at
# every port, for each mode and corner
.PHONY: handoff-sdc-check handoff-sdc-check-bad
SDC_CHECK := $(BUILD)/sdc_check
SDC_COMPARE_ENV = COMPARE_DB=$(HANDOFF_DB) COMPARE_LIBS="$(HANDOFF_LIBS_$(1))" COMPARE_SPEF=$(HANDOFF_SPEF_$(1))
define sdc_compare
	$(call SDC_COMPARE_ENV,$(2)) COMPARE_RUN=project COMPARE_SDC=constraints/rxbb_$(1).sdc COMPARE_RESULT=$(SDC_CHECK)/$(1)_$(2).figures \
	  $(call run_router,scripts/sdc_compare.tcl,$(SDC_CHECK)/$(1)_$(2)_project.log)
	$(call SDC_COMPARE_ENV,$(2)) COMPARE_RUN=standalone COMPARE_SDC=$(HANDOFF)/rxbb_$(1)_$(2).sdc COMPARE_RESULT=$(SDC_CHECK)/$(1)_$(2).figures \
	  $(call run_router,scripts/sdc_compare.tcl,$(SDC_CHECK)/$(1)_$(2)_standalone.log)
	echo "$(1) $(2):" && tail -5 $(SDC_CHECK)/$(1)_$(2)_standalone.log

endef

handoff-sdc-check:
	rm -rf $(SDC_CHECK)
	mkdir -p $(SDC_CHECK)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call sdc_compare,$(mode),$(corner))))

# the checks must fail on a stand-alone file with one input budget raised, on missing project figures, and on
# reading back a file that sources the sign-off procedures
SDC_BAD := $(SDC_CHECK)/bad
handoff-sdc-check-bad:
	mkdir -p $(SDC_BAD)
	$(call SDC_COMPARE_ENV,slow) COMPARE_RUN=project COMPARE_SDC=$(FUNC_SDC) COMPARE_RESULT=$(SDC_BAD)/func_slow.figures \
	  $(call run_router,scripts/sdc_compare.tcl,$(SDC_BAD)/project.log)
	sed -f tests/cases/sdc_input_delay.sed $(HANDOFF)/rxbb_func_slow.sdc > $(SDC_BAD)/rxbb_func_slow.sdc
	if cmp -s $(HANDOFF)/rxbb_func_slow.sdc $(SDC_BAD)/rxbb_func_slow.sdc; then \
	  echo "handoff-sdc-check-bad: tests/cases/sdc_input_delay.sed changed nothing"; exit 1; fi
	if $(call SDC_COMPARE_ENV,slow) COMPARE_RUN=standalone COMPARE_SDC=$(SDC_BAD)/rxbb_func_slow.sdc \
	  COMPARE_RESULT=$(SDC_BAD)/func_slow.figures $(ROUTER) -exit -no_init -threads $(THREADS) scripts/sdc_compare.tcl \
	  > $(SDC_BAD)/edited.out 2>&1; then \
	  cat $(SDC_BAD)/edited.out; echo "handoff-sdc-check-bad: passed a stand-alone SDC with a raised input delay"; exit 1; fi
	grep 'FAIL: worst setup slack' $(SDC_BAD)/edited.out
	grep 'FAIL: setup slack at adc_valid' $(SDC_BAD)/edited.out
	if $(call SDC_COMPARE_ENV,slow) COMPARE_RUN=standalone COMPARE_SDC=$(HANDOFF)/rxbb_func_slow.sdc \
	  COMPARE_RESULT=$(SDC_BAD)/missing.figures $(ROUTER) -exit -no_init -threads $(THREADS) scripts/sdc_compare.tcl \
	  > $(SDC_BAD)/missing.out 2>&1; then \
	  cat $(SDC_BAD)/missing.out; echo "handoff-sdc-check-bad: ran without the project's figures"; exit 1; fi
	grep 'FAIL: cannot read $(SDC_BAD)/missing.figures' $(SDC_BAD)/missing.out
	mkdir -p $(SDC_BAD)/sourced
	sed -f tests/cases/sdc_procedures.sed $(HANDOFF)/rxbb_func_slow.sdc > $(SDC_BAD)/sourced/rxbb_func_slow.sdc
	if HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $(SDC_BAD))/sourced $(call HANDOFF_CORNER_ENV,slow) \
	  HANDOFF_STEP=sdc_read HANDOFF_MODE=func $(ROUTER) -exit -no_init -threads $(THREADS) flow/handoff.tcl \
	  > $(SDC_BAD)/sourced.out 2>&1; then \
	  cat $(SDC_BAD)/sourced.out; echo "handoff-sdc-check-bad: read back a file that sources the sign-off procedures"; exit 1; fi
	grep 'handoff: FAIL: rxbb_func_slow.sdc names /opt/signoff' $(SDC_BAD)/sourced.out
	echo "handoff-sdc-check-bad: all three bad inputs failed"

# the final layout on sign-off's parasitics with the kit's cell liberty, which synthesis reads, and with the
# flow's copy beside it, in one session for each library set, mode and corner. a negative figure or a run
# that does not finish fails the target once the table of every run is written.
KIT_CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_CELL_SLOW_LIB ?= $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_FAST_LIB ?= $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: kit-timing kit-timing-bad
KIT_TIMING := $(BUILD)/kit_timing
KIT_TIMING_LIBS_kit_slow = $(KIT_CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
KIT_TIMING_LIBS_kit_fast = $(KIT_CELL_FAST_LIB) $(MACRO_FAST_LIBS)
KIT_TIMING_LIBS_platform_slow = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
KIT_TIMING_LIBS_platform_fast = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)
KIT_TIMING_ENV = KIT_TIMING_DEF=$(FINAL_DIR)/$(TOP).def KIT_TIMING_LEFS="$(CHECK_LEFS)" KIT_TIMING_LIBS="$(KIT_TIMING_LIBS_$(1)_$(2))"
# sign-off's timer, since the router's times the reference register of a port budget otherwise (tools/README.rst)
KIT_TIMING_CHECK = openroad -exit -no_init -threads $(THREADS) scripts/kit_timing.tcl
KIT_TIMING_ROW = %-9s %-6s %-5s %10s %10s\n

define kit_timing_run
	$(call KIT_TIMING_ENV,$(1),$(3)) KIT_TIMING_SPEF=$(HANDOFF_SPEF_$(3)) KIT_TIMING_SDC=constraints/rxbb_$(2).sdc \
	  KIT_TIMING_RESULT=$(KIT_TIMING)/$(1)_$(2)_$(3).figures KIT_TIMING_ENDPOINTS=$(KIT_TIMING)/$(1)_$(2)_$(3).endpoints \
	  $(KIT_TIMING_CHECK) > $(KIT_TIMING)/$(1)_$(2)_$(3).log 2>&1 \
	  || echo "$(1) $(2) $(3)" >> $(KIT_TIMING)/failed
	sed -n '/^kit-timing: \|^worst /p' $(KIT_TIMING)/$(1)_$(2)_$(3).log

endef

define kit_timing_row
	awk '{figure[$$1] = $$2} END {printf "$(KIT_TIMING_ROW)", figure["revision"], "$(2)", "$(3)", figure["setup_slack"], \
	  figure["hold_slack"]}' $(KIT_TIMING)/$(1)_$(2)_$(3).figures >> $(KIT_TIMING)/summary.txt 2> /dev/null \
	  || printf '$(KIT_TIMING_ROW)' $(1) $(2) $(3) none none >> $(KIT_TIMING)/summary.txt

endef

kit-timing:
	rm -rf $(KIT_TIMING)
	mkdir -p $(KIT_TIMING)
	$(foreach set,kit platform,$(foreach mode,func shift,$(foreach corner,slow fast,$(call kit_timing_run,$(set),$(mode),$(corner)))))
	printf '$(KIT_TIMING_ROW)' revision mode corner "setup ns" "hold ns" > $(KIT_TIMING)/summary.txt
	$(foreach set,kit platform,$(foreach mode,func shift,$(foreach corner,slow fast,$(call kit_timing_row,$(set),$(mode),$(corner)))))
	cat $(KIT_TIMING)/summary.txt
	if test -e $(KIT_TIMING)/failed; then \
	  while read set mode corner; do \
	    echo "kit-timing: FAIL: $$set cells, $$mode, $$corner: see $(KIT_TIMING)/$${set}_$${mode}_$${corner}.log"; \
	  done < $(KIT_TIMING)/failed; exit 1; fi

# the script against sign-off's run on the same liberty and parasitics: setup at the slow corner and hold at
# the fast one, in func, on the script's worst 100 endpoints of each
.PHONY: timing-agree timing-agree-bad
SIGNOFF_TIMING = $(SIGNOFF_OUT)/whole/timing/func
TIMING_AGREE = python3 scripts/timing_agree.py $(VARIANT)
timing-agree:
	$(TIMING_AGREE) $(KIT_TIMING)/platform_func_slow.endpoints $(KIT_TIMING)/platform_func_fast.endpoints \
	  $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv

# the comparison must fail on a table with one worst slack moved by 0.05 ns, on a line it cannot read and on a
# missing table
TIMING_AGREE_BAD := $(KIT_TIMING)/agree_bad
timing-agree-bad:
	mkdir -p $(TIMING_AGREE_BAD)
	awk 'NR == 1 {print $$1, $$2 + 0.05, $$3; next} {print}' $(KIT_TIMING)/platform_func_slow.endpoints > $(TIMING_AGREE_BAD)/moved.endpoints
	$(call expect_fail,$(TIMING_AGREE) $(TIMING_AGREE_BAD)/moved.endpoints $(KIT_TIMING)/platform_func_fast.endpoints \
	  $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv,timing-agree-moved,FAIL: setup: .* script)
	sed '1s/ [^ ]*$$//' $(KIT_TIMING)/platform_func_slow.endpoints > $(TIMING_AGREE_BAD)/garbled.endpoints
	$(call expect_fail,$(TIMING_AGREE) $(TIMING_AGREE_BAD)/garbled.endpoints $(KIT_TIMING)/platform_func_fast.endpoints \
	  $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv,timing-agree-garbled,FAIL: .*line 1 not understood)
	$(call expect_fail,$(TIMING_AGREE) $(KIT_TIMING)/platform_func_slow.endpoints $(KIT_TIMING)/platform_func_fast.endpoints \
	  $(TIMING_AGREE_BAD)/missing.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv,timing-agree-missing,FAIL: cannot read)
	echo "timing-agree-bad: all three bad inputs failed"

# the check must fail on a clock period cut until setup misses, on a port name that the design lacks, and on
# missing parasitics. each sed edits copies of both constraint files and must change at least one.
KIT_TIMING_BAD := $(KIT_TIMING)/bad
KIT_TIMING_BAD_RUN = $(call KIT_TIMING_ENV,kit,slow) KIT_TIMING_SPEF=$(2) KIT_TIMING_SDC=$(3) \
	KIT_TIMING_RESULT=$(KIT_TIMING_BAD)/$(1).figures $(KIT_TIMING_CHECK)
define kit_timing_case
	mkdir -p $(KIT_TIMING_BAD)/$(1)
	sed -f tests/cases/kit_timing_$(1).sed $(FUNC_SDC) > $(KIT_TIMING_BAD)/$(1)/rxbb_func.sdc
	sed -f tests/cases/kit_timing_$(1).sed constraints/rxbb_common.sdc > $(KIT_TIMING_BAD)/$(1)/rxbb_common.sdc
	if cmp -s $(FUNC_SDC) $(KIT_TIMING_BAD)/$(1)/rxbb_func.sdc && \
	  cmp -s constraints/rxbb_common.sdc $(KIT_TIMING_BAD)/$(1)/rxbb_common.sdc; then \
	  echo "kit-timing-$(1): tests/cases/kit_timing_$(1).sed changed neither constraint file"; exit 1; fi
	$(call expect_fail,$(call KIT_TIMING_BAD_RUN,$(1),$(HANDOFF_SPEF_slow),$(KIT_TIMING_BAD)/$(1)/rxbb_func.sdc),kit-timing-$(1),$(2))

endef

kit-timing-bad:
	rm -rf $(KIT_TIMING_BAD)
	$(call kit_timing_case,period,kit-timing: FAIL: worst setup slack -)
	$(call kit_timing_case,port,kit-timing: FAIL: the design reads with)
	$(call expect_fail,$(call KIT_TIMING_BAD_RUN,missing,$(KIT_TIMING_BAD)/missing.spef,$(FUNC_SDC)),kit-timing-missing,FAIL: cannot read $(KIT_TIMING_BAD)/missing.spef)
	echo "kit-timing-bad: all three bad inputs failed"

# pin order of the newest final layout, as the hand-off writes it
PINS_DB = $(call newest,$(ECO_RESULTS)/6_final.odb $(RESULTS)/6_final.odb)
.PHONY: pins
pins:
	test -n "$(PINS_DB)" || { echo "pins: FAIL: no final layout of $(VARIANT), run the flow first"; exit 1; }
	mkdir -p $(BUILD)/pins
	HANDOFF_DB=$(abspath $(PINS_DB)) HANDOFF_OUT=$(abspath $(BUILD)/pins) HANDOFF_STEP=pins \
	  $(call run_router,flow/handoff.tcl,$(BUILD)/pins/pins.log)

# narrow revision against the base: pins, macros, die and the ceded east strip
BASE_PINS ?= build/base/pins/rxbb_pins.csv
BASE_DEF ?= build/base/final/rxbb.def
NARROW_PINS ?= build/narrow/pins/rxbb_pins.csv
NARROW_DEF ?= build/narrow/final/rxbb.def
NARROW_CHECK = python3 scripts/narrow_check.py --base-pins $(BASE_PINS) --base-def $(BASE_DEF) \
	--max-width 2875.392 --min-width 2870 --lef $(CHECK_LEFS)

.PHONY: narrow-check narrow-check-bad
narrow-check:
	$(MAKE) VARIANT=base pins
	$(MAKE) VARIANT=narrow pins
	$(NARROW_CHECK) --narrow-pins $(NARROW_PINS) --narrow-def $(NARROW_DEF)

# each sed edits both narrow inputs, must change at least one, and the check must fail with the message
NARROW_BAD := $(VERIF)/narrow_bad
define narrow_case
	sed -f tests/cases/narrow_$(1).sed $(NARROW_PINS) > $(NARROW_BAD)/$(1).csv
	sed -f tests/cases/narrow_$(1).sed $(NARROW_DEF) > $(NARROW_BAD)/$(1).def
	if cmp -s $(NARROW_PINS) $(NARROW_BAD)/$(1).csv && cmp -s $(NARROW_DEF) $(NARROW_BAD)/$(1).def; then \
	  echo "narrow-check-$(1): tests/cases/narrow_$(1).sed changed neither input"; exit 1; fi
	$(call expect_fail,$(NARROW_CHECK) --narrow-pins $(NARROW_BAD)/$(1).csv --narrow-def $(NARROW_BAD)/$(1).def,narrow-check-$(1),$(2))
	rm -f $(NARROW_BAD)/$(1).def
endef

narrow-check-bad:
	rm -rf $(NARROW_BAD)
	mkdir -p $(NARROW_BAD)
	$(call narrow_case,north_pin,FAIL: north pin apb_addr.[01]. is north)
	$(call narrow_case,macro,FAIL: macro u_results.u_ram.u_macro is)
	$(call narrow_case,east_swap,FAIL: east pins out of the base)
	$(call narrow_case,strip_cell,FAIL: component .* beyond the east edge)
	$(call narrow_case,strip_wire,FAIL: net .* beyond the east edge)
	$(call narrow_case,strip_stripe,FAIL: special net .* beyond the east edge)
	$(call narrow_case,garbled,NETS statement does not start with -)
	$(call narrow_case,pin_dropped,FAIL: pin scan_en is missing from the narrow pin order)
	$(call narrow_case,no_pins,lists no pins)
	$(call expect_fail,$(NARROW_CHECK) --narrow-pins $(NARROW_BAD)/missing.csv --narrow-def $(NARROW_DEF),narrow-check-missing,FAIL: cannot read)
	$(call expect_fail,$(NARROW_CHECK) --narrow-pins $(BASE_PINS) --narrow-def $(BASE_DEF),narrow-check-base,FAIL: die width)

# the kit's deck with its extra rules on a revision's final gds; the sign-off runs leave them out, as a
# release over 10,000 cells does, and this run may take hours on one core
DRC_EXTRA := $(BUILD)/drc_extra
.PHONY: drc-extra
drc-extra:
	test -s $(FINAL_DIR)/$(TOP).gds || { echo "drc-extra: FAIL: no final gds of $(VARIANT), run the flow first"; exit 1; }
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rxbb_common.toml > $(DRC_EXTRA)/rxbb_common.toml
	! cmp -s signoff/rxbb_common.toml $(DRC_EXTRA)/rxbb_common.toml
	sed 's|"signoff/rxbb_common.toml"|"$(DRC_EXTRA)/rxbb_common.toml"|' $(firstword $(SIGNOFF_CONFIG)) \
	  > $(DRC_EXTRA)/rxbb.toml
	! cmp -s $(firstword $(SIGNOFF_CONFIG)) $(DRC_EXTRA)/rxbb.toml
	signoff run $(DRC_EXTRA)/rxbb.toml $(wordlist 2,9,$(SIGNOFF_CONFIG)) --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/drc-extra

# floorplan and scan targets on the placed layout
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# the narrow revision's spares must carry the base's names
CHECK_RUN = CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	$(if $(filter narrow,$(VARIANT)),CHECK_BASE_DIE_WIDTH=$(BASE_DIE_WIDTH) CHECK_BASE_SPARES=build/base/spares.txt) \
	openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl
check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_SPARES_OUT=$(BUILD)/spares.txt CHECK_PINS=$(PINS_CONTRACT) $(CHECK_RUN)

# the check must fail on a spare flop without a clock and on a group short of a cell
SPARES_BAD := $(VERIF)/spares_bad
define spares_case
	sed -f tests/cases/spares_$(1).sed $(PLACED_DEF) > $(SPARES_BAD)/$(1).def
	if cmp -s $(PLACED_DEF) $(SPARES_BAD)/$(1).def; then echo "check-spares-$(1): tests/cases/spares_$(1).sed changed nothing"; exit 1; fi
	$(call expect_fail,CHECK_DEF=$(SPARES_BAD)/$(1).def $(CHECK_RUN),check-spares-$(1),$(2))
	rm -f $(SPARES_BAD)/$(1).def
endef
.PHONY: check-spares-bad
check-spares-bad: $(PLACED_DEF)
	mkdir -p $(SPARES_BAD)
	$(call spares_case,unclocked,MISS: spare_000_flop_0 is clocked by nothing)
	$(call spares_case,renamed,MISS: .* spare groups of 15 cells, 1 incomplete)

# the check must fail on a port register moved 1,600 um from its pin
PORTS_BAD := $(VERIF)/ports_bad
.PHONY: check-ports-bad
check-ports-bad: $(PLACED_DEF)
	mkdir -p $(PORTS_BAD)
	sed -f tests/cases/ports_far.sed $(PLACED_DEF) > $(PORTS_BAD)/far.def
	if cmp -s $(PLACED_DEF) $(PORTS_BAD)/far.def; then echo "check-ports-far: tests/cases/ports_far.sed changed nothing"; exit 1; fi
	$(call expect_fail,CHECK_DEF=$(PORTS_BAD)/far.def $(CHECK_RUN),check-ports-far,MISS: fe port registers within 200.0 um of their pins. farthest 1[0-9][0-9][0-9].[0-9] um .u_window.fe_gain[^ ]*0[^ ]* at fe_gain.0.)
	rm -f $(PORTS_BAD)/far.def

# clock tree: insertion delay, skew and each macro's lead on its capture registers, at slow and fast
CTS_DEF := $(BUILD)/cts.def
$(CTS_DEF): $(RESULTS)/4_cts.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

CLOCK_ENV = CLOCK_SDC=$(FUNC_SDC) CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	CLOCK_SLOW_LIBS="$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	CLOCK_FAST_LIBS="$(CELL_FAST_LIB) $(MACRO_FAST_LIBS)"
CLOCK_CHECK = openroad -no_init -exit -threads $(THREADS) scripts/clock_check.tcl

# the final layout on sign-off's parasitics of it, from the whole run or another run that extracted it. the
# narrow revision's mean arrival is held to the base's, as the base's own check reported it
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/whole/parasitics
CLOCK_EXTRACTED = CLOCK_SPEF_SLOW=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef
CLOCK_REPORT := $(BUILD)/clock_check.txt
CLOCK_BASE_REPORT := $(if $(filter narrow,$(VARIANT)),build/base/clock_check.txt)
clock-check: $(FINAL_DIR)/$(TOP).def
	$(call require_newer,$(CLOCK_PARASITICS)/slow_1p08V_125C.spef,$(FINAL_DIR)/$(TOP).def)
	$(CLOCK_ENV) CLOCK_DEF=$(FINAL_DIR)/$(TOP).def $(CLOCK_EXTRACTED) CLOCK_BASE_REPORT=$(CLOCK_BASE_REPORT) \
	  $(CLOCK_CHECK) > $(CLOCK_REPORT) 2>&1; status=$$?; cat $(CLOCK_REPORT); exit $$status

clock-check-cts: $(CTS_DEF)
	$(CLOCK_ENV) CLOCK_DEF=$(CTS_DEF) $(CLOCK_CHECK)

# the check must fail on a tree whose scheduler macro is clocked with its capture registers, and on a missing SPEF
CLOCK_BAD := $(BUILD)/clock_bad
clock-check-bad: $(CTS_DEF)
	mkdir -p $(CLOCK_BAD)
	CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_DEF=$(CTS_DEF) CLOCK_BAD_DEF=$(CLOCK_BAD)/offset.def \
	  openroad -no_init -exit tests/cases/clock_offset.tcl > $(CLOCK_BAD)/offset.log 2>&1 || (tail -5 $(CLOCK_BAD)/offset.log; exit 1)
	if $(CLOCK_ENV) CLOCK_DEF=$(CLOCK_BAD)/offset.def $(CLOCK_CHECK) > $(CLOCK_BAD)/offset.out 2>&1; then \
	  cat $(CLOCK_BAD)/offset.out; echo "clock-check-bad: passed a macro clocked with its capture registers"; exit 1; fi
	grep 'FAIL: u_sched.u_ram_word_b.u_macro is' $(CLOCK_BAD)/offset.out
	if $(CLOCK_ENV) CLOCK_NETLIST=$(CLOCK_BAD)/missing.v $(CLOCK_CHECK) > $(CLOCK_BAD)/missing.out 2>&1; then \
	  cat $(CLOCK_BAD)/missing.out; echo "clock-check-bad: ran on a netlist without its SPEF"; exit 1; fi
	grep 'FAIL: a netlist needs CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST' $(CLOCK_BAD)/missing.out
	echo "clock-check-bad: both bad inputs failed"

# the narrow revision's check must fail against a base report whose mean is 0.5 ns later, and against one
# without its slow line
.PHONY: clock-check-base-bad
clock-check-base-bad: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(CLOCK_BAD)
	awk '$$1 == "slow" && $$2 == "clk" {$$5 = sprintf("%.3f", $$5 + 0.5)} {print}' build/base/clock_check.txt > $(CLOCK_BAD)/later.txt
	$(call expect_fail,$(CLOCK_ENV) CLOCK_DEF=$(FINAL_DIR)/$(TOP).def $(CLOCK_EXTRACTED) \
	  CLOCK_BASE_REPORT=$(CLOCK_BAD)/later.txt $(CLOCK_CHECK),clock-check-later,FAIL: clk mean arrival .* apart from the base)
	grep -v '^slow ' build/base/clock_check.txt > $(CLOCK_BAD)/garbled.txt
	$(call expect_fail,$(CLOCK_ENV) CLOCK_DEF=$(FINAL_DIR)/$(TOP).def $(CLOCK_EXTRACTED) \
	  CLOCK_BASE_REPORT=$(CLOCK_BAD)/garbled.txt $(CLOCK_CHECK),clock-check-garbled,FAIL: no slow clk line)
	echo "clock-check-base-bad: both bad reports failed"

# picture of the placed layout
PICTURE := $(BUILD)/placed.png
picture: $(PICTURE)
$(PICTURE): $(PLACED_DEF)
	printf '%s\n' $(foreach lef,$(CHECK_LEFS),'read_lef $(lef)') 'read_def $(PLACED_DEF)' \
	  'gui::show "save_image -resolution 2 $(CURDIR)/$@" false' > $(BUILD)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(BUILD)/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

# standard cells by unit on the final layout, and the global-route congestion of the layout after the tree
PYTHON_EXE ?= python3
UNIT_PICTURE := $(BUILD)/unit_layout.png
CONGESTION_PICTURE := $(BUILD)/congestion.png

.PHONY: unit-picture congestion-map
unit-picture: $(UNIT_PICTURE)
congestion-map: $(CONGESTION_PICTURE)

$(UNIT_PICTURE): $(FINAL_DIR)/$(TOP).def scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py $< $@ $(CHECK_LEFS) > $(basename $@).log 2>&1 || (cat $(basename $@).log; exit 1)
	cat $(basename $@).log

$(CONGESTION_PICTURE): $(CTS_DEF) scripts/congestion_map.tcl flow/fastroute.tcl
	CONGESTION_DEF=$(CTS_DEF) CONGESTION_LEFS="$(CHECK_LEFS)" CONGESTION_IMAGE=$(abspath $@) CONGESTION_WIDTH=1000 \
	CONGESTION_LAYERS=$(call FLOW_SETTING,FASTROUTE_TCL) \
	MIN_ROUTING_LAYER=$(call FLOW_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call FLOW_SETTING,MAX_ROUTING_LAYER) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 scripts/congestion_map.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)
	grep -A9 'Final congestion report' $(basename $@).log

# the router's own congestion report of its final global route, drawn over the final layout's macros, with
# the hot regions listed. the narrow revision's regions are set against the base's report.
CONGESTION_RPT ?= $(PNR_WORK)/reports/ihp-sg13g2/$(TOP)/base/congestion.rpt
CONGESTION_OUT ?= $(BUILD)/congestion_report
CONGESTION_REPORT = $(PYTHON_EXE) scripts/congestion_report.py --adjustments $(call FLOW_SETTING,FASTROUTE_TCL) \
	--layers $(call FLOW_SETTING,MIN_ROUTING_LAYER)-$(call FLOW_SETTING,MAX_ROUTING_LAYER)
CONGESTION_BASE_RPT ?= build/base/pnr/reports/ihp-sg13g2/$(TOP)/base/congestion.rpt
CONGESTION_COMPARE = $(if $(filter narrow,$(VARIANT)),--compare $(CONGESTION_BASE_RPT))

.PHONY: congestion-report congestion-report-bad
congestion-report:
	mkdir -p $(dir $(CONGESTION_OUT))
	$(CONGESTION_REPORT) $(CONGESTION_COMPARE) $(CONGESTION_RPT) $(FINAL_DIR)/$(TOP).def $(CONGESTION_OUT).png \
	  $(CHECK_LEFS) > $(CONGESTION_OUT).txt 2>&1 || (cat $(CONGESTION_OUT).txt; exit 1)
	cat $(CONGESTION_OUT).txt

# the report must fail on a garbled entry, on an empty report and on a missing one
CONGESTION_BAD := $(VERIF)/congestion_bad
CONGESTION_BAD_RUN = $(CONGESTION_REPORT) $(1) $(FINAL_DIR)/$(TOP).def $(CONGESTION_BAD)/bad.png $(CHECK_LEFS)
congestion-report-bad:
	rm -rf $(CONGESTION_BAD)
	mkdir -p $(CONGESTION_BAD)
	: > $(CONGESTION_BAD)/empty.rpt
	$(call expect_fail,$(call CONGESTION_BAD_RUN,tests/cases/congestion_garbled.rpt),congestion-report-garbled,congestion-report: FAIL: tests/cases/congestion_garbled.rpt line 8: expected the bbox line)
	$(call expect_fail,$(call CONGESTION_BAD_RUN,$(CONGESTION_BAD)/empty.rpt),congestion-report-empty,congestion-report: FAIL: .*empty.rpt holds no congestion entry)
	$(call expect_fail,$(call CONGESTION_BAD_RUN,$(CONGESTION_BAD)/missing.rpt),congestion-report-missing,congestion-report: FAIL: cannot read .*missing.rpt)
	test ! -e $(CONGESTION_BAD)/bad.png
	echo "congestion-report-bad: all three bad inputs failed"

# static IR drop of each memory test group on the newest final layout at the typical corner, over the idle
# activity of make idle-ratio, fed as sign-off feeds the grid, and the groups' power against the workload's
# power of the whole sign-off run
IR_DB ?= $(FINAL_DB)
IR_SDC ?= $(RESULTS)/6_final.sdc
IR_SPEF ?= $(dir $(IR_DB))6_final.spef
IR_IDLE_SAIF ?= $(POWER)/idle.saif
IR_REPORT ?= $(SIGNOFF_OUT)/whole/report.json
IR_FEED ?= signoff/rxbb_feed_$(VARIANT).toml
IR_LIMIT ?= 3
IR_OUT ?= $(VERIF)/ir_groups
IR_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IR_ENV = IR_DB=$(IR_DB) IR_SDC=$(IR_SDC) IR_SPEF=$(IR_SPEF) IR_IDLE_SAIF=$(IR_IDLE_SAIF) SAIF_SCOPE=rxbb_power_tb/bench/dut \
	IR_FEED=$(IR_FEED) IR_TECH_LEF=$(IR_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef IR_LIMIT=$(IR_LIMIT) IR_SUPPLY=1.2 \
	IR_WORKLOAD_MW=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_REPORT)) \
	IR_OUT=$(IR_OUT) CELL_LIB_TYP=$(IR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib CELL_LIB_SLOW=$(KIT_CELL_SLOW_LIB) \
	MACRO_LIBS_TYP="$(foreach m,$(MACROS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib)" MACRO_LIBS_SLOW="$(MACRO_SLOW_LIBS)"
IR_RUN = $(IR_ENV) $(1) $(ROUTER) -exit -no_init -threads $(THREADS) scripts/ir_groups.tcl

.PHONY: ir-groups ir-groups-bad
ir-groups:
	test -n "$(IR_DB)" || { echo "$@: FAIL: no final database of $(VARIANT), run the flow first"; exit 1; }
	test -s $(IR_REPORT) || { echo "$@: FAIL: no sign-off report $(IR_REPORT), run make signoff first"; exit 1; }
	mkdir -p $(IR_OUT)
	status=0; $(call IR_RUN) > $(IR_OUT)/ir_groups.log 2>&1 || status=$$?; \
	  grep '^ir_groups:' $(IR_OUT)/ir_groups.log; \
	  test $$status -eq 0 && grep -q '^ir_groups: PASS' $(IR_OUT)/ir_groups.log \
	  || { echo "$@: FAIL (exit $$status, log $(IR_OUT)/ir_groups.log)"; exit 1; }

# the check must fail on a limit below the drop, on a workload below a group's power, on a garbled feed
# point and on a missing activity file
IR_BAD := $(VERIF)/ir_groups_bad
ir-groups-bad:
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)
	$(call expect_fail,$(call IR_RUN,IR_GROUPS=0 IR_LIMIT=0.05 IR_OUT=$(IR_BAD)/limit),ir-groups-limit,FAIL: group 0 VDD drops)
	$(call expect_fail,$(call IR_RUN,IR_GROUPS=3 IR_WORKLOAD_MW=20 IR_OUT=$(IR_BAD)/workload),ir-groups-workload,FAIL: group 3 draws)
	sed -f tests/cases/feed_garbled.sed $(IR_FEED) > $(IR_BAD)/garbled.toml
	if cmp -s $(IR_FEED) $(IR_BAD)/garbled.toml; then echo "ir-groups-garbled: tests/cases/feed_garbled.sed changed nothing"; exit 1; fi
	$(call expect_fail,$(call IR_RUN,IR_FEED=$(IR_BAD)/garbled.toml IR_OUT=$(IR_BAD)/garbled),ir-groups-garbled,FAIL: .*sources.VSS line not understood)
	$(call expect_fail,$(call IR_RUN,IR_IDLE_SAIF=$(IR_BAD)/missing.saif IR_OUT=$(IR_BAD)/missing),ir-groups-missing,FAIL: missing input .*missing.saif)
	echo "ir-groups-bad: all four bad inputs failed"

clean:
	rm -rf $(BUILD)/synth $(PNR_WORK) $(PLACED_DEF)

# continuous integration: the function checks with mutants and coverage since the rtl freeze, the flow at
# full size through routing and the eco, the early check of the placed layout, the layout and timing checks
# of the final one, and equivalence with the rtl; then the narrow revision through routing and the eco with
# its pin and macro check, its proof against the base and the layout checks of its configuration. the
# function checks run beside the layout, and the narrow revision's flow beside the base's tree and routing
# once the base is placed, on 4, 6 and 5 threads.
SIGNOFF_CONFIG := $(if $(filter narrow,$(VARIANT)),signoff/rxbb_narrow.toml,signoff/rxbb.toml -D variant=$(VARIANT))
SIGNOFF_OUT := build/signoff/$(VARIANT)
.PHONY: ci-function ci-place ci-base ci-narrow
ci:
	$(MAKE) -j3 --output-sync=target ci-function ci-base ci-narrow
	$(MAKE) VARIANT=narrow check narrow-check equiv-base
	signoff run signoff/rxbb_narrow.toml --only placement,macros,grid,routing,antenna,slack,frozen \
	  -j $(THREADS) --out build/signoff/ci-narrow

ci-function:
	signoff run signoff/rxbb.toml -D variant=base --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/ci-function

ci-place:
	$(MAKE) THREADS=6 place

ci-base: ci-place
	$(MAKE) THREADS=6 final-eco check
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 6 --out build/signoff/ci-early
	signoff run $(SIGNOFF_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,antenna,slack \
	  -j 6 --out build/signoff/ci-layout
	$(MAKE) THREADS=6 clock-check CLOCK_PARASITICS=build/signoff/ci-layout/parasitics
	$(MAKE) THREADS=6 equiv

ci-narrow: ci-place
	$(MAKE) VARIANT=narrow THREADS=5 final-eco

# the whole sign-off of both revisions, the base first, since the narrow one starts from its database:
# the flow to gds, the eco on the parasitics of a first timing run, the sign-off run and the project's
# own checks. the first run only feeds the eco, so its verdict is not the sign-off.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv after a change that moves them, and
# SIGNOFF_ARGS=--release holds the runs to the release bars.
SIGNOFF_RECORD ?=
SIGNOFF_ARGS ?= $(SIGNOFF_RECORD)
REVISION_CHECKS = setup-before-eco setup-before-eco-bad check check-pins-bad clock-check reset-check reset-check-final scan-check \
	idle-ratio ir-groups ir-groups-bad equiv kit-timing timing-agree timing-agree-bad congestion-report
ifeq ($(VARIANT),narrow)
REVISION_CHECKS += narrow-check equiv-base clock-check-base-bad
endif

# the narrow revision against the base's final netlist
BASE_FINAL_NETLIST = $(call newest,build/base/pnr/results/ihp-sg13g2/$(TOP)/eco/6_final.v build/base/pnr/results/ihp-sg13g2/$(TOP)/base/6_final.v)
.PHONY: equiv-base
equiv-base:
	test -n "$(BASE_FINAL_NETLIST)" || { echo "$@: FAIL: no final netlist of the base, run make signoff first"; exit 1; }
	$(MAKE) equiv EQUIV_REF_NETLIST=$(BASE_FINAL_NETLIST) EQUIV_NAME=equiv_base

# a failing own check of the base still lets the narrow revision run, and fails the target at the end
signoff:
	status=0; $(MAKE) VARIANT=base signoff-revision || status=1; \
	  $(MAKE) VARIANT=narrow signoff-revision || status=1; exit $$status

# a release: both revisions signed off to the release bars from a clean checkout, and their hand-off views.
# sign-off refuses to write the record in a release run, so make signoff SIGNOFF_RECORD=--record comes first
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) VARIANT=base handoff handoff-sdc-check
	$(MAKE) VARIANT=narrow handoff handoff-sdc-check

# the flow to gds and the eco on the parasitics of a first timing run, whose verdict is not the sign-off
.PHONY: final-eco
final-eco:
	$(MAKE) final
	signoff run $(SIGNOFF_CONFIG) --only slack -j $(THREADS) --out $(SIGNOFF_OUT)/pre-eco || true
	test -s $(SIGNOFF_OUT)/pre-eco/parasitics/slow_1p08V_125C.spef
	$(MAKE) eco

signoff-revision: final-eco
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/whole || status=1; \
	  $(MAKE) revision-checks || status=1; exit $$status

# the routed layout before the eco must meet setup within the specification's 0.10 ns, over every mode and
# corner of sign-off's first timing run, so that the eco repairs a residue only
SETUP_BEFORE_ECO = python3 scripts/setup_before_eco.py --limit 0.10
SETUP_BEFORE_ECO_BAD := $(VERIF)/setup_before_eco_bad
.PHONY: setup-before-eco setup-before-eco-bad
setup-before-eco:
	$(SETUP_BEFORE_ECO) $(SIGNOFF_OUT)/pre-eco/report.json

# it must fail on release 2.1's narrow figures, on a line it cannot read and on a missing report
setup-before-eco-bad:
	mkdir -p $(SETUP_BEFORE_ECO_BAD)
	$(call expect_fail,$(SETUP_BEFORE_ECO) tests/cases/pre_eco_narrow_2.1.json,setup-before-eco-narrow-2.1,FAIL: worst setup -0.191 ns)
	sed -f tests/cases/pre_eco_garbled.sed tests/cases/pre_eco_narrow_2.1.json > $(SETUP_BEFORE_ECO_BAD)/garbled.json
	if cmp -s tests/cases/pre_eco_narrow_2.1.json $(SETUP_BEFORE_ECO_BAD)/garbled.json; then \
	  echo "setup-before-eco-garbled: tests/cases/pre_eco_garbled.sed changed nothing"; exit 1; fi
	$(call expect_fail,$(SETUP_BEFORE_ECO) $(SETUP_BEFORE_ECO_BAD)/garbled.json,setup-before-eco-garbled,FAIL: item setup/shift/slow_1p08V_125C not understood)
	$(call expect_fail,$(SETUP_BEFORE_ECO) $(SETUP_BEFORE_ECO_BAD)/missing.json,setup-before-eco-missing,FAIL: cannot read)
	echo "setup-before-eco-bad: all three bad inputs failed"

# a failing own check fails the revision unless signoff/pending lists it as CHECK-VARIANT with its figure and
# reason, so that a release goes on from the best layout past a target that stays missed
PENDING ?= signoff/pending
.PHONY: revision-checks
revision-checks:
	status=0; for check in $(REVISION_CHECKS); do \
	  $(MAKE) $$check && continue; \
	  if grep -q "^$$check-$(VARIANT) " $(PENDING); then echo "$$check: FAIL, listed in $(PENDING) as $$check-$(VARIANT)"; \
	  else echo "$$check: FAIL"; status=1; fi; \
	done; exit $$status


# release 1.1's pins of each revision, which every later layout keeps
PINS_CONTRACT := eco/rxbb_$(VARIANT)_1.1_pins.csv

# the check must fail on a north pin moved by one track, on a line of the contract it cannot read and on a
# missing contract
PINS_BAD := $(VERIF)/pins_bad
define pins_case
	sed -f tests/cases/pins_$(1).sed $(2) > $(PINS_BAD)/$(1)$(suffix $(2))
	if cmp -s $(2) $(PINS_BAD)/$(1)$(suffix $(2)); then echo "check-pins-$(1): tests/cases/pins_$(1).sed changed nothing"; exit 1; fi
	$(call expect_fail,$(3) $(CHECK_RUN),check-pins-$(1),$(4))
	rm -f $(PINS_BAD)/$(1)$(suffix $(2))
endef
.PHONY: check-pins-bad
check-pins-bad: $(PLACED_DEF)
	mkdir -p $(PINS_BAD)
	$(call pins_case,moved,$(PLACED_DEF),CHECK_DEF=$(PINS_BAD)/moved.def CHECK_PINS=$(PINS_CONTRACT),MISS: pin apb_addr.0. at north Metal2 2529.600 2006.820)
	$(call pins_case,garbled,$(PINS_CONTRACT),CHECK_DEF=$(PLACED_DEF) CHECK_PINS=$(PINS_BAD)/garbled.csv,MISS: .*garbled.csv line [0-9]* not understood)
	$(call expect_fail,CHECK_DEF=$(PLACED_DEF) CHECK_PINS=$(PINS_BAD)/missing.csv $(CHECK_RUN),check-pins-missing,MISS: cannot read the pin contract)
	echo "check-pins-bad: all three bad inputs failed"
