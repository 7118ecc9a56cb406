export VERIF := $(BUILD)/verif
VERIF_TIME = /usr/bin/time -f '$@ %e s %M kB' -a -o $(VERIF)/runtime.log
IDLE_LIMIT ?= 15
CHECK_RESULTS ?= $(RESULTS)
IDLE_DB ?= $(CHECK_RESULTS)/3_place.odb

.PHONY: reset-check reset-check-final scan-check idle-ratio verif-checks reset-check-bad scan-check-bad idle-ratio-bad verif-checks-bad
verif-checks: reset-check reset-check-final scan-check idle-ratio
verif-checks-bad: reset-check-bad scan-check-bad idle-ratio-bad

# checks read what the flow left and never run it; a missing or stale input fails
define require_newer
	test -e $(1) || { echo "$@: FAIL: $(1) is missing, run the flow first"; exit 1; }
	test -z "$$(find $(2) -newer $(1))" || { echo "$@: FAIL: $(1) is older than its inputs, run the flow first"; exit 1; }
endef

# a bad case passes only when its check fails with the expected message
define expect_fail
	mkdir -p $(VERIF)
	if $(1) > $(VERIF)/$(2).out 2>&1; then cat $(VERIF)/$(2).out; echo "$(2): the check passed on a bad input"; exit 1; fi
	cat $(VERIF)/$(2).out
	grep -q '$(3)' $(VERIF)/$(2).out || { echo "$(2): failed, but not with '$(3)'"; exit 1; }
	echo "$(2): failed as expected"
endef

# four-state reset on the rtl and the synthesized netlist
reset-check:
	$(call require_newer,$(NETLIST),$(RTL_FILES))
	mkdir -p $(VERIF)
	$(VERIF_TIME) tools/reset_check.sh rtl $(RTL_FILES)
	$(VERIF_TIME) tools/reset_check.sh netlist $(NETLIST)

# four-state reset on the netlist of the final layout, scan_out included
FINAL_DBS = $(wildcard $(ECO_RESULTS)/6_final.odb $(CHECK_RESULTS)/6_final.odb)
FINAL_DB = $(if $(FINAL_DBS),$(shell ls -t $(FINAL_DBS) | head -n 1))
RESET_NETLIST := $(VERIF)/reset/rxbb_final.v
reset-check-final:
	test -n "$(FINAL_DB)" || { echo "$@: FAIL: no routed or eco database, run the flow first"; exit 1; }
	$(call require_newer,$(FINAL_DB),$(NETLIST))
	mkdir -p $(VERIF)/reset
	printf 'read_db %s\nwrite_verilog %s\n' $(FINAL_DB) $(RESET_NETLIST) > $(VERIF)/reset/write_netlist.tcl
	$(ROUTER) -threads 4 -exit -no_init $(VERIF)/reset/write_netlist.tcl > $(RESET_NETLIST).log 2>&1 || (tail -5 $(RESET_NETLIST).log; exit 1)
	$(VERIF_TIME) tools/reset_check.sh final $(RESET_NETLIST)

RESET_BAD := $(VERIF)/reset_bad
reset-check-bad:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	cp $(RTL_FILES) $(RESET_BAD)/
	for file in $(RESET_BAD)/*.sv; do sed -i -f tests/cases/reset_nb_ready.sed $$file; done
	! diff -q -r rtl $(RESET_BAD) > /dev/null
	$(call expect_fail,tools/reset_check.sh bad $(addprefix $(RESET_BAD)/,$(notdir $(RTL_FILES))),reset-check-bad,RESET CHECK FAIL)
	test -e $(RESET_NETLIST) || { echo "$@: FAIL: no final netlist, run make reset-check-final first"; exit 1; }
	sed -f tests/cases/scan_out_data.sed $(RESET_NETLIST) > $(RESET_BAD)/rxbb_scan_out_data.v
	! cmp -s $(RESET_NETLIST) $(RESET_BAD)/rxbb_scan_out_data.v
	$(call expect_fail,tools/reset_check.sh bad_scan_out $(RESET_BAD)/rxbb_scan_out_data.v,reset-check-bad-scan-out,RESET CHECK FAIL)

# scan shift on the netlist of the newest database: after the eco, routed, or placed
SCAN_DBS = $(wildcard $(ECO_RESULTS)/6_final.odb $(CHECK_RESULTS)/6_final.odb $(CHECK_RESULTS)/3_place.odb)
SCAN_DB = $(if $(SCAN_DBS),$(shell ls -t $(SCAN_DBS) | head -n 1))
SCAN_STAGE = $(VARIANT)_$(notdir $(patsubst %/,%,$(dir $(SCAN_DB))))_$(basename $(notdir $(SCAN_DB)))
SCAN_NETLIST := $(VERIF)/scan/rxbb_scan.v
scan-check:
	test -n "$(SCAN_DB)" || { echo "$@: FAIL: no placed, routed or eco database, run the flow first"; exit 1; }
	$(call require_newer,$(SCAN_DB),$(NETLIST))
	mkdir -p $(VERIF)/scan
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $(SCAN_NETLIST) > $(VERIF)/scan/write_netlist.tcl
	$(ROUTER) -threads 4 -exit -no_init $(VERIF)/scan/write_netlist.tcl > $(SCAN_NETLIST).log 2>&1 || (tail -5 $(SCAN_NETLIST).log; exit 1)
	$(VERIF_TIME) tools/scan_check.sh $(SCAN_STAGE) $(SCAN_NETLIST)

scan-check-bad:
	test -e $(SCAN_NETLIST) || { echo "$@: FAIL: no netlist, run make scan-check first"; exit 1; }
	sed -f tests/cases/scan_cut.sed $(SCAN_NETLIST) > $(VERIF)/scan/rxbb_cut.v
	! cmp -s $(SCAN_NETLIST) $(VERIF)/scan/rxbb_cut.v
	$(call expect_fail,tools/scan_check.sh cut $(VERIF)/scan/rxbb_cut.v,scan-check-cut,FAIL in the trace)
	sed -f tests/cases/scan_enable.sed $(SCAN_NETLIST) > $(VERIF)/scan/rxbb_enable.v
	! cmp -s $(SCAN_NETLIST) $(VERIF)/scan/rxbb_enable.v
	$(call expect_fail,tools/scan_check.sh enable $(VERIF)/scan/rxbb_enable.v,scan-check-enable,FAIL in the shift simulation)
	sed -f tests/cases/scan_spare_enable.sed $(SCAN_NETLIST) > $(VERIF)/scan/rxbb_spare_enable.v
	! cmp -s $(SCAN_NETLIST) $(VERIF)/scan/rxbb_spare_enable.v
	$(call expect_fail,tools/scan_check.sh spare_enable $(VERIF)/scan/rxbb_spare_enable.v,scan-check-spare-enable,spare flop spare_000_flop_0 has its scan enable on scan_en)

# idle over workload standard-cell power on the newest database
POWER := $(VERIF)/power
idle-ratio:
	$(call require_newer,$(IDLE_DB),$(NETLIST))
	mkdir -p $(VERIF)
	$(VERIF_TIME) env ROUTER=$(ROUTER) tools/activity.sh $(CHECK_RESULTS)
	$(VERIF_TIME) env ROUTER=$(ROUTER) tools/idle_power.sh $(IDLE_LIMIT) $(POWER)/idle.saif $(POWER)/workload.saif

idle-ratio-bad:
	$(call expect_fail,env ROUTER=$(ROUTER) tools/idle_power.sh 0.1 $(POWER)/idle.saif $(POWER)/workload.saif,idle-ratio-limit,idle_ratio: FAIL)
	$(call expect_fail,env ROUTER=$(ROUTER) tools/idle_power.sh $(IDLE_LIMIT) $(POWER)/missing.saif $(POWER)/workload.saif,idle-ratio-missing,missing input)
