SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SYNTH_EFFORT ?= 2

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SYNTH_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

# netlist, cell counts and the area figures that size the core
$(NETLIST): $(RTL_FILES) $(RTL_LIST) $(FUNC_SDC) constraints/rxbb_common.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_CELL_LIB) $(MACRO_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_LEFS="$(SYNTH_CELL_LEF) $(MACRO_LEFS)" \
	$(TIME) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	awk '/ cells$$/ && !total {total = $$2; count = $$1} $$3 ~ /^RM_IHPSG13_/ {macros += $$2} $$3 ~ /^sg13g2_dfrbp/ {flops += $$1} \
	  END {if (!total) exit 1; printf "cells %d\nflops %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\n", count, flops, total - macros, macros}' \
	  $(SYNTH_DIR)/cells.rpt > $(SYNTH_AREA)
	cat $(SYNTH_AREA)

# layout stages run the stock flow on the router, one stage at a time even under make -j, because the
# eco's report and gds goals depend on each other only through files
PNR_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(PNR_WORK) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	SYNTH_AREA_FILE=$(CURDIR)/$(SYNTH_AREA) FUNC_SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
	CTS_ARGS="$(CTS_ARGS)"

# the tree builder trades skew for slack unless bounded; -latency_as_skew builds the capture
# registers' latency asked for in flow/cts_pre.tcl
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -latency_as_skew

# the placed layout as DEF, for checks outside the router
define write_def
	echo 'read_db $(1); write_def $(2)' > $(dir $(2))write_def.tcl
	$(ROUTER) -exit -no_init $(dir $(2))write_def.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# a layout script on the router, with its log beside the results
define run_router
	$(ROUTER) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef
