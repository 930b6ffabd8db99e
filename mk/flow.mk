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

.PHONY: synth floorplan pdn scan place ci-flow ci-floorplan flow-check flow-check-fault flow-early flow-clean

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
scan: $(FLOW_DIR)/2_3_scan.odb
place: $(FLOW_DIR)/3_2_detailed_place.odb $(FLOW_DIR)/place_timing_func.txt

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates: each stage depends on a stamp named by
# a hash of its scripts, settings and sources, and a fresh checkout with equal content keeps the built stages.
flow_stamp = $(FLOW_DIR)/stamps/$(1).$(firstword $(shell md5sum $(sort $(2)) | md5sum))
STAMP_SYNTH := $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS))
STAMP_FLOORPLAN := $(call flow_stamp,floorplan,flow/floorplan.tcl $(FLOW_SETTINGS))
STAMP_PDN := $(call flow_stamp,pdn,flow/pdn.tcl $(FLOW_SETTINGS))
STAMP_SCAN := $(call flow_stamp,scan,flow/scan_swap.tcl $(FLOW_SETTINGS))
STAMP_GLOBAL_PLACE := $(call flow_stamp,global_place,flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
STAMP_DETAILED_PLACE := $(call flow_stamp,detailed_place,flow/detailed_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
STAMP_REPORT_PLACE := $(call flow_stamp,report_place,flow/report_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/stamps/%:
	@mkdir -p $(dir $@)
	@rm -f $(basename $@).*
	@touch $@

$(FLOW_DIR)/rtl_files.txt: $(STAMP_SYNTH)
	@printf '%s\n' $(FLOW_RTL) > $@

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/rtl_files.txt $(STAMP_SYNTH)
	FLOW_RTL_LIST=$(FLOW_DIR)/rtl_files.txt $(FLOW_ENV) $(FLOW_YOSYS) -q -c flow/synth.tcl -l $(FLOW_DIR)/1_synth.log \
		> /dev/null || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_FLOORPLAN)
	$(call flow_openroad,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_1_floorplan.odb $(STAMP_PDN)
	$(call flow_openroad,flow/pdn.tcl,$(FLOW_DIR)/2_2_pdn.log)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_pdn.odb $(STAMP_SCAN)
	$(call flow_openroad,flow/scan_swap.tcl,$(FLOW_DIR)/2_3_scan.log)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_scan.odb $(STAMP_GLOBAL_PLACE)
	$(call flow_openroad,flow/global_place.tcl,$(FLOW_DIR)/3_1_global_place.log)

# The placed database that the early sign-off run reads in CI
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_global_place.odb
	cp $< $@

$(FLOW_DIR)/3_2_detailed_place.odb: $(FLOW_DIR)/3_1_global_place.odb $(STAMP_DETAILED_PLACE)
	$(call flow_openroad,flow/detailed_place.tcl,$(FLOW_DIR)/3_2_detailed_place.log)

$(FLOW_DIR)/place_timing_func.txt: $(FLOW_DIR)/3_2_detailed_place.odb $(STAMP_REPORT_PLACE)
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
