# PHYSICAL DESIGN FLOW
FLOW_DIR := build/flow
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_YOSYS ?= yosys
FLOW_OPENROAD ?= openroad
FLOW_ENV := FLOW_THREADS=$(FLOW_THREADS) FLOW_BUILD_DIR=$(FLOW_DIR)
# slang takes the files together, so only the package must come first.
FLOW_RTL := rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(wildcard rtl/*.sv))
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/checks.tcl
FLOW_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)

# A stage's log is kept; a failing stage prints its tail and stops make.
define flow_openroad
	$(FLOW_ENV) $(FLOW_OPENROAD) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: synth floorplan pdn scan place ci-flow ci-floorplan flow-check flow-check-fault flow-early flow-clean flow-rtl-list

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
scan: $(FLOW_DIR)/2_3_scan.odb
place: $(FLOW_DIR)/3_2_detailed_place.odb $(FLOW_DIR)/place_timing_func.txt

# The list is rewritten only when a file comes or goes, so that its date moves with the set of files.
$(FLOW_DIR)/rtl_files.txt: $(FLOW_RTL) flow-rtl-list
	@mkdir -p $(FLOW_DIR)
	@printf '%s\n' $(FLOW_RTL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

flow-rtl-list:

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/rtl_files.txt flow/synth.tcl flow/settings.tcl
	FLOW_RTL_LIST=$(FLOW_DIR)/rtl_files.txt $(FLOW_ENV) $(FLOW_YOSYS) -q -c flow/synth.tcl -l $(FLOW_DIR)/1_synth.log \
		> /dev/null || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS)
	$(call flow_openroad,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(call flow_openroad,flow/pdn.tcl,$(FLOW_DIR)/2_2_pdn.log)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call flow_openroad,flow/scan_swap.tcl,$(FLOW_DIR)/2_3_scan.log)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_scan.odb flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_openroad,flow/global_place.tcl,$(FLOW_DIR)/3_1_global_place.log)

# The placed database that the early sign-off run reads in CI
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_global_place.odb
	cp $< $@

$(FLOW_DIR)/3_2_detailed_place.odb: $(FLOW_DIR)/3_1_global_place.odb flow/detailed_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_openroad,flow/detailed_place.tcl,$(FLOW_DIR)/3_2_detailed_place.log)

$(FLOW_DIR)/place_timing_func.txt: $(FLOW_DIR)/3_2_detailed_place.odb flow/report_place.tcl $(FLOW_SDC)
	$(call flow_openroad,flow/report_place.tcl,$(FLOW_DIR)/place_report.log)

# CHECKS
# The floorplan and scan targets, held on the placed design.
flow-check: $(FLOW_DIR)/3_1_global_place.odb
	$(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_DIR)/3_1_global_place.odb $(FLOW_OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
		|| { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }
	tail -3 $(FLOW_DIR)/check_floorplan.log

# The check must reject a placed database with a turned macro, a pin on the wrong edge, an open M7 track and a
# cell off its ground net.
flow-check-fault: $(FLOW_DIR)/3_1_global_place.odb
	mkdir -p $(FLOW_DIR)/cases
	FLOW_CHECK_SOURCE=$(FLOW_DIR)/3_1_global_place.odb FLOW_CHECK_ODB=$(FLOW_DIR)/cases/floorplan_faults.odb \
		$(FLOW_OPENROAD) -no_init -exit tests/cases/floorplan_faults.tcl > $(FLOW_DIR)/cases/floorplan_faults.log 2>&1
	! $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_DIR)/cases/floorplan_faults.odb $(FLOW_OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/check_floorplan.log 2>&1
	grep -E '^FAIL|failed' $(FLOW_DIR)/cases/check_floorplan.log

flow-early: $(FLOW_DIR)/3_1_global_place.odb
	signoff run signoff/lsu.toml --early $(FLOW_DIR)/3_1_global_place.odb

ci-flow: $(FLOW_DIR)/3_place.odb
ci-floorplan: flow-check

flow-clean:
	rm -rf $(FLOW_DIR)
