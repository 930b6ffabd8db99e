SHELL := /bin/bash
BUILD := build
THREADS ?= 8
SIGNOFF := signoff run signoff/lsu.toml
SIGNOFF_CORES ?= 10

.PHONY: all ci ci-bench ci-model-tests ci-rtl-tests ci-early ci-floorplan signoff model clean picture picture-routed

all: place

-include mk/*.mk

# CI

ci: ci-bench ci-model-tests ci-rtl-tests ci-flow ci-floorplan flow-check-fault ci-early

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-model-tests:
	python3 -m pytest -q tests/model

# Checks that reach inside the design, which the sign-off bench does not allow
ci-rtl-tests: ci-bench
	$(MAKE) --no-print-directory test-clock-rtl macro-hold-rtl

ci-early: $(BUILD)/flow/3_place.odb
	$(SIGNOFF) --early $(BUILD)/flow/3_place.odb

# SIGN-OFF
# The signoff command and the own scripts (mk/signoff.mk) side by side. The scripts run even when the command fails,
# and the command's timing audit of the test modes (an hour each) sets the pace.

signoff: final views
	@rm -f $(BUILD)/signoff.failed $(BUILD)/signoff-scripts.failed
	{ $(SIGNOFF) -j $(SIGNOFF_CORES) --record || touch $(BUILD)/signoff.failed; } & \
	{ $(MAKE) --no-print-directory signoff-scripts || touch $(BUILD)/signoff-scripts.failed; }; wait
	@test ! -f $(BUILD)/signoff.failed || { echo "the signoff command failed"; exit 1; }
	@test ! -f $(BUILD)/signoff-scripts.failed || { echo "an own sign-off script failed"; exit 1; }

clean:
	rm -rf $(BUILD)/*

# PICTURES
# Drawn from the placed and the final database by scripts/layout_picture.py and committed under runs/pictures/.
picture: $(BUILD)/flow/3_2_detailed_place.odb
	mkdir -p runs/pictures
	openroad -python -exit scripts/layout_picture.py $< runs/pictures/lsu_placed.png > $(BUILD)/flow/picture.log 2>&1

picture-routed: $(BUILD)/flow/6_final.odb
	mkdir -p runs/pictures
	openroad -python -exit scripts/layout_picture.py $< runs/pictures/lsu_routed.png > $(BUILD)/flow/picture.log 2>&1
