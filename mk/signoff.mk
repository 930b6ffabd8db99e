# OWN SIGN-OFF SCRIPTS
# Targets of the specification that the signoff command does not measure. Each check-* target judges CHECK_ODB
# (the final database by default) and leaves its log and its line in CHECK_DIR.
CHECK_FLOW := $(FLOW_DIR)
CHECK_ODB ?= $(CHECK_FLOW)/6_final.odb
CHECK_DIR ?= $(BUILD)/signoff_scripts
CHECK_THREADS ?= 4
CHECK_SPEF_SS ?= $(CHECK_FLOW)/views/lsu_SS.spef
CHECK_SPEF_FF ?= $(CHECK_FLOW)/views/lsu_FF.spef
CHECK_ENV := FLOW_THREADS=$(CHECK_THREADS) CHECK_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR)
CHECK_OPENROAD := $(FLOW_OPENROAD) -no_init -exit
# Parasitics come from the flow's SPEF where it exists and are estimated from placement otherwise.
CHECK_SPEF_ENV = $(if $(wildcard $(CHECK_SPEF_SS)),CHECK_SPEF_SS=$(CHECK_SPEF_SS)) \
	$(if $(wildcard $(CHECK_SPEF_FF)),CHECK_SPEF_FF=$(CHECK_SPEF_FF))
CHECK_IR_SPEF = $(if $(wildcard $(CHECK_SPEF_SS)),CHECK_SPEF=$(CHECK_SPEF_SS))
check_run = python3 scripts/check_run.py $(1) $(CHECK_DIR) -- $(2)

CHECKS := slvt_share utilization_outline m7_reservation ir_drop_shift shift_stagger reset_xcheck scan_chains \
	clock_tree scan_link

.PHONY: signoff-scripts check-slvt-share check-utilization-outline check-m7-reservation check-ir-drop-shift \
	check-shift-stagger check-reset-xcheck check-scan-chains check-clock-tree check-scan-link check-fault

check-slvt-share:
	$(call check_run,slvt_share,env $(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_slvt_share.tcl)

check-utilization-outline:
	$(call check_run,utilization_outline,env $(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_utilization_outline.tcl)

check-m7-reservation:
	$(call check_run,m7_reservation,env $(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_m7_reservation.tcl)

check-ir-drop-shift:
	$(call check_run,ir_drop_shift,env $(CHECK_ENV) $(CHECK_IR_SPEF) CHECK_DIR=$(CHECK_DIR)/ir_drop_shift \
		$(CHECK_OPENROAD) scripts/check_ir_drop_shift.tcl)

check-shift-stagger:
	$(call check_run,shift_stagger,env $(CHECK_ENV) $(CHECK_SPEF_ENV) $(CHECK_OPENROAD) scripts/check_shift_stagger.tcl)

check-clock-tree:
	$(call check_run,clock_tree,env $(CHECK_ENV) $(CHECK_SPEF_ENV) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

check-scan-link:
	$(call check_run,scan_link,env $(CHECK_ENV) $(CHECK_SPEF_ENV) $(CHECK_OPENROAD) scripts/check_scan_link.tcl)

check-reset-xcheck:
	$(call check_run,reset_xcheck,$(MAKE) --no-print-directory reset-xcheck NETLIST=$(CHECK_FLOW)/6_final.v)

check-scan-chains:
	$(call check_run,scan_chains,$(MAKE) --no-print-directory scan-sim NETLIST=$(CHECK_FLOW)/6_final.v \
		CHAINS=$(CHECK_FLOW)/scan_chains.json)

# Every check runs before the verdict, so one failure does not hide another.
signoff-scripts: final views
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/*.result
	-@$(MAKE) --no-print-directory -k $(foreach name,$(CHECKS),check-$(subst _,-,$(name)))
	@for name in $(CHECKS); do \
	  cat $(CHECK_DIR)/$$name.result 2>/dev/null || echo "FAIL $$name no result"; \
	done > $(CHECK_DIR)/summary.txt
	@cat $(CHECK_DIR)/summary.txt
	@! grep -q '^FAIL' $(CHECK_DIR)/summary.txt

# FAULT CASES
# Each check must fail on its bad input from tests/cases, written from CHECK_SOURCE: more than a quarter of the
# cells in SLVT, a square core, a signal wire and a signal via on reserved M7 tracks with a wire on M8, VDD rails
# between the tag macro pairs fed from their vias to M3 at the last strap before the data macros alone, a group 2
# flop behind thirty clock buffers, ten buffers between the group 0 clk_l2 mux and its tree, and lockup latches with
# their outputs cut. Every pair runs, and the target fails if any check passes its bad input or reaches no verdict.
# A degraded input that stays within its limit is listed under CHECK_WITHIN, and its check must pass it: VDD rails
# without their vias to M3 over the westmost 38 um of the core read 2.39% against 3% on release 1.0's database.
CHECK_SOURCE ?= $(CHECK_ODB)
CHECK_FAULT_DIR := $(BUILD)/signoff_scripts_fault
CHECK_FAULTS := slvt_share:slvt_share_excess utilization_outline:utilization_outline_square \
	m7_reservation:m7_reservation_faults ir_drop_shift:ir_drop_shift_rails_fed_one_end \
	shift_stagger:shift_stagger_late_flop clock_tree:clock_tree_late_l2_group scan_link:scan_link_cut
CHECK_WITHIN := ir_drop_shift:ir_drop_shift_west_vias

check-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	@failed=0; \
	for pair in $(CHECK_FAULTS) $(foreach pair,$(CHECK_WITHIN),within:$(pair)); do \
	  expect=fail; case $$pair in within:*) expect=pass; pair=$${pair#within:};; esac; \
	  name=$${pair%%:*}; case=$${pair#*:}; \
	  if ! CHECK_SOURCE=$(CHECK_SOURCE) CHECK_ODB=$(CHECK_FAULT_DIR)/$$case.odb $(CHECK_OPENROAD) tests/cases/$$case.tcl \
	    > $(CHECK_FAULT_DIR)/$$case.make.log 2>&1; then \
	    tail -5 $(CHECK_FAULT_DIR)/$$case.make.log; echo "FAIL $$name could not write its input $$case"; \
	    failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory check-$$(echo $$name | tr _ -) CHECK_ODB=$(CHECK_FAULT_DIR)/$$case.odb \
	    CHECK_DIR=$(CHECK_FAULT_DIR)/$$case > /dev/null 2>&1; then verdict=pass; else verdict=fail; fi; \
	  if ! grep -q "^$$(echo $$verdict | tr a-z A-Z) $$name " $(CHECK_FAULT_DIR)/$$case/$$name.log; then \
	    tail -5 $(CHECK_FAULT_DIR)/$$case/$$name.log; echo "FAIL $$name did not reach its verdict on $$case"; \
	    failed=1; continue; fi; \
	  figure="$$(cut -d' ' -f3- $(CHECK_FAULT_DIR)/$$case/$$name.result)"; \
	  if [ $$verdict != $$expect ]; then \
	    if [ $$expect = fail ]; then echo "FAIL $$name passes its bad input $$case: $$figure"; \
	    else echo "FAIL $$name fails $$case, which stays within its limit: $$figure"; fi; \
	    failed=1; \
	  elif [ $$expect = fail ]; then echo "PASS $$name fails on $$case: $$figure"; \
	  else echo "PASS $$name passes $$case, which stays within its limit: $$figure"; fi; \
	done; \
	exit $$failed
