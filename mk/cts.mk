# SCAN STITCHING, CLOCK TREE AND REPAIR
# Make reads this file ahead of flow.mk, so the stamps, which use flow.mk's flow_stamp and FLOW_SETTINGS, are
# expanded a second time once every makefile has been read.
FLOW_DIR ?= build/flow
.SECONDEXPANSION:

.PHONY: scan-stitch cts

scan-stitch: $(FLOW_DIR)/3_3_scan.odb

$(FLOW_DIR)/3_3_scan.odb: $(FLOW_DIR)/3_2_detailed_place.odb \
		$$(call flow_stamp,scan_stitch,flow/scan_stitch.tcl $$(FLOW_SETTINGS))
	$(call flow_openroad,flow/scan_stitch.tcl,$(FLOW_DIR)/3_3_scan.log)

$(FLOW_DIR)/scan_chains.json: $(FLOW_DIR)/3_3_scan.odb

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_3_scan.odb \
		$$(call flow_stamp,cts,flow/cts.tcl flow/clock_edit.tcl flow/clock_split.tcl $$(FLOW_SETTINGS) $$(FLOW_SDC))
	$(call flow_openroad,flow/cts.tcl,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/4_2_design.odb: $(FLOW_DIR)/4_1_cts.odb \
		$$(call flow_stamp,repair,flow/repair.tcl $$(FLOW_SETTINGS) $$(FLOW_SDC))
	$(call flow_openroad,flow/repair.tcl,$(FLOW_DIR)/4_2_repair.log)

$(FLOW_DIR)/cts_timing.txt: $(FLOW_DIR)/4_2_design.odb

# TIMING REPAIR
# One step a mode and corner (repair_steps in flow/settings.tcl), each from the one before.
cts: $(FLOW_DIR)/4_8_repair.odb

define repair_step
$$(FLOW_DIR)/$(3): $$(FLOW_DIR)/$(2) $$$$(call flow_stamp,repair_$(1),flow/repair_timing.tcl $$$$(FLOW_SETTINGS) $$$$(FLOW_SDC))
	FLOW_REPAIR_STEP=$(1) $$(call flow_openroad,flow/repair_timing.tcl,$$(FLOW_DIR)/repair_$(1).log)
endef

$(eval $(call repair_step,setup,4_2_design.odb,4_3_setup.odb))
$(eval $(call repair_step,hold_func,4_3_setup.odb,4_4_hold_func.odb))
$(eval $(call repair_step,hold_capture_ff,4_4_hold_func.odb,4_5_hold_capture_ff.odb))
$(eval $(call repair_step,hold_capture_ss,4_5_hold_capture_ff.odb,4_6_hold_capture_ss.odb))
$(eval $(call repair_step,hold_shift_ff,4_6_hold_capture_ss.odb,4_7_hold_shift_ff.odb))
$(eval $(call repair_step,hold_shift_ss,4_7_hold_shift_ff.odb,4_8_repair.odb))
