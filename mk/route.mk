# ROUTING AND FINISH
ROUTE_INPUT ?= $(FLOW_DIR)/4_8_repair.odb
ROUTE_THREADS ?= 4
DETAILED_ROUTE_THREADS ?= 12
ROUTE_CORNERS := SS FF

# As flow_openroad, with the stage's own thread count; run time and peak memory go to the end of the log.
define route_openroad
	FLOW_THREADS=$(3) FLOW_BUILD_DIR=$(FLOW_DIR) FLOW_ROUTE_INPUT=$(ROUTE_INPUT) \
		/usr/bin/time -f 'RUN elapsed %e s, peak memory %M kB' $(FLOW_OPENROAD) -no_init -exit $(1) > $(2) 2>&1 \
		|| { tail -30 $(2); exit 1; }
endef

.PHONY: global-route route final

global-route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

STAMP_GLOBAL_ROUTE := $(call flow_stamp,global_route,flow/global_route.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
STAMP_GLOBAL_ROUTE_REPAIR := $(call flow_stamp,global_route_repair,flow/global_route_repair.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
STAMP_DETAILED_ROUTE := $(call flow_stamp,detailed_route,flow/detailed_route.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/5_1_global_route.odb: $(ROUTE_INPUT) $(STAMP_GLOBAL_ROUTE)
	$(call route_openroad,flow/global_route.tcl,$(FLOW_DIR)/5_1_global_route.log,$(ROUTE_THREADS))

$(FLOW_DIR)/5_1_setup.odb: $(FLOW_DIR)/5_1_global_route.odb $(STAMP_GLOBAL_ROUTE_REPAIR)
	$(call route_openroad,flow/global_route_repair.tcl,$(FLOW_DIR)/5_1_setup.log,$(ROUTE_THREADS))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_setup.odb $(STAMP_DETAILED_ROUTE)
	$(call route_openroad,flow/detailed_route.tcl,$(FLOW_DIR)/5_2_route.log,$(DETAILED_ROUTE_THREADS))

# ECO
# One session a step (eco_steps in flow/eco.tcl), each from the one before. The report steps time every mode and
# corner on the routed database (before), after the repairs (check) and after the ECO route (final).
STAMP_ECO := $(call flow_stamp,eco,flow/eco.tcl flow/route_again.tcl flow/eco_clock.tcl flow/clock_edit.tcl flow/clock_split.tcl \
	$(FLOW_SETTINGS) $(FLOW_SDC))
ECO_REPAIRS := clock_1 clock_2 clock_3 clock_shift func capture_ff capture_ss shift_ff shift_ss func_again capture_again
ECO_SCENES := func_ss func_ff capture_ss capture_ff shift_ss shift_ff

define eco_step
$$(FLOW_DIR)/$(3): $$(FLOW_DIR)/$(2) $$(STAMP_ECO)
	FLOW_ECO_STEP=$(1) $$(call route_openroad,flow/eco.tcl,$$(FLOW_DIR)/eco_$(1).log,$(4))
$(if $(filter %.odb,$(3)),$$(FLOW_DIR)/eco_$(1).txt: $$(FLOW_DIR)/$(3))
endef

$(eval $(call eco_step,clock_1,5_2_route.odb,5_3_0_clock_1.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,clock_2,5_3_0_clock_1.odb,5_3_0_clock_2.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,clock_3,5_3_0_clock_2.odb,5_3_0_clock_3.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,clock_shift,5_3_0_clock_3.odb,5_3_0_clock.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,func,5_3_0_clock.odb,5_3_1_func.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,capture_ff,5_3_1_func.odb,5_3_2_capture_ff.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,capture_ss,5_3_2_capture_ff.odb,5_3_3_capture_ss.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,shift_ff,5_3_3_capture_ss.odb,5_3_4_shift_ff.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,shift_ss,5_3_4_shift_ff.odb,5_3_5_shift_ss.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,func_again,5_3_5_shift_ss.odb,5_3_6_func.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,capture_again,5_3_6_func.odb,5_3_7_repair.odb,$(ROUTE_THREADS)))
$(eval $(call eco_step,route,5_3_7_repair.odb,5_3_eco.odb,$(DETAILED_ROUTE_THREADS)))
$(eval $(call eco_step,swap,5_3_eco.odb,5_4_swap.odb,$(ROUTE_THREADS)))
$(foreach scene,$(ECO_SCENES),$(eval $(call eco_step,before_$(scene),5_2_route.odb,eco_before_$(scene).txt,$(ROUTE_THREADS))))
$(foreach scene,$(ECO_SCENES),$(eval $(call eco_step,check_$(scene),5_3_7_repair.odb,eco_check_$(scene).txt,$(ROUTE_THREADS))))
$(foreach scene,$(ECO_SCENES),$(eval $(call eco_step,final_$(scene),5_3_eco.odb,eco_final_$(scene).txt,$(ROUTE_THREADS))))
$(foreach scene,$(ECO_SCENES),$(eval $(call eco_step,swapped_$(scene),5_4_swap.odb,eco_swapped_$(scene).txt,$(ROUTE_THREADS))))

# The swap leaves alone the cells that hold needs in the other scenes (flow/eco.tcl, GUARD LISTS).
GUARD_SCENES := func_ff capture_ss capture_ff shift_ss shift_ff
$(foreach scene,$(GUARD_SCENES),$(eval $(call eco_step,guard_$(scene),5_3_eco.odb,eco_guard_$(scene).txt,$(ROUTE_THREADS))))
$(FLOW_DIR)/5_4_swap.odb: $(foreach scene,$(GUARD_SCENES),$(FLOW_DIR)/eco_guard_$(scene).txt)

$(FLOW_DIR)/eco_timing.txt: $(foreach step,$(addprefix before_,$(ECO_SCENES)) $(ECO_REPAIRS) \
		$(addprefix check_,$(ECO_SCENES)) route $(addprefix final_,$(ECO_SCENES)) swap $(addprefix swapped_,$(ECO_SCENES)),\
		$(FLOW_DIR)/eco_$(step).txt)
	cat $^ > $@

# SLEW BUFFERS
# A buffer on each net that the swaps leave over its slew limit, with only the buffers' nets routed again (47
# minutes on the swapped database of 6310193, runs/design-faults-6310193.rst, Slew buffer step). With no pin over
# its limit the step passes the database on unchanged.
.PHONY: eco-slew
eco-slew: $(FLOW_DIR)/5_5_slew.odb
STAMP_ECO_SLEW := $(call flow_stamp,eco_slew,flow/eco_slew.tcl flow/eco.tcl flow/route_again.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/5_5_slew.odb: $(FLOW_DIR)/5_4_swap.odb $(STAMP_ECO_SLEW)
	$(call route_openroad,flow/eco_slew.tcl,$(FLOW_DIR)/eco_slew.log,$(ROUTE_THREADS))

# FINISH
# The final database comes from the slew buffer step after the ECO stage's SLVT swaps on the routed database.
# The ECO route before them is a full detailed route from the updated guides (about 100 minutes);
# FLOW_ECO_KEEP_WIRES=1 in the environment keeps the untouched nets' wires (flow/eco.tcl, KEPT WIRES). ECO=0 takes
# the final database from the detailed route instead.
ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),5_5_slew.odb,5_2_route.odb)
STAMP_FINISH := $(call flow_stamp,finish_$(basename $(FINISH_INPUT)),flow/finish.tcl scripts/stream_gds.py $(FLOW_SETTINGS))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds &: \
		$(FLOW_DIR)/$(FINISH_INPUT) $(if $(filter 1,$(ECO)),$(FLOW_DIR)/eco_timing.txt) $(STAMP_FINISH)
	FLOW_FINISH_INPUT=$(FINISH_INPUT) $(call route_openroad,flow/finish.tcl,$(FLOW_DIR)/6_final.log,$(ROUTE_THREADS))
