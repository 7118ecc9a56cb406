TOP ?= rxbb
THREADS ?= 8
VARIANT ?= base
BUILD ?= build/$(VARIANT)
RESULTS ?= $(BUILD)/pnr/results/ihp-sg13g2/$(TOP)/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SRAM_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)

# the routed netlist that the flow writes from its final database
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_WALL_S ?= 3600

# a netlist in place of the rtl as reference, such as the base's final netlist for the narrow revision
EQUIV_REF_NETLIST ?=
EQUIV_NAME ?= equiv

# eqcheck refuses a path through a symbolic link and inputs in its own folder
EQUIV_DIR = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/$(EQUIV_NAME)
EQUIV_IN = $(EQUIV_DIR)/in

SCAN_OUT_WIRES = perl -0pe 's/,\s*scan_out\);/);/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/'

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_REF_NETLIST) tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_IN)

# reference from the rtl, scan outputs taken off
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_IN)/ref.findings -o $(EQUIV_IN)/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# copy of the netlist whose scan outputs are plain wires, and of the reference netlist if one is given
	$(SCAN_OUT_WIRES) $(EQUIV_NETLIST) > $(EQUIV_IN)/net.v
	! grep -q 'output .*scan_out' $(EQUIV_IN)/net.v
	$(if $(EQUIV_REF_NETLIST),$(SCAN_OUT_WIRES) $(EQUIV_REF_NETLIST) > $(EQUIV_IN)/ref.v)
	$(if $(EQUIV_REF_NETLIST),! grep -q 'output .*scan_out' $(EQUIV_IN)/ref.v)

	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),$(lib),)|; s|,]|]|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|; s|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && /usr/bin/time -f 'equiv %e s %M kB' -o runtime.log \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; cat runtime.log; tail -15 eqcheck.out; echo "eqcheck exit $$status"; exit $$status
