# BENCH OUTSIDE SIGNOFF
# Kit cell models are written by signoff from Liberty, so the first build copies them from a signoff bench
# run (make ci-bench), which empties its own folder on every run.

SIM_DIR := $(BUILD)/bench/sim
SIM_MODELS := $(SIM_DIR)/models.sv
SIM_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
SIM_RUNS = $(shell python3 -c "import json; print(','.join(json.load(open('design.json'))['bench']['plusargs']))")
# one run instead of all, for example SIM_RUN='+test=probes +trace'
SIM_RUN ?=

.PHONY: sim sim-build

sim-build: $(SIM_MODELS)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench --top-module lsu_tb \
	  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(SIM_DIR)/obj -Itb -Irtl $(SIM_MODELS) $(SIM_FILES) > $(SIM_DIR)/build.log
	# The test sequence is one long coroutine, which takes many minutes to optimize, so all is built at -O0.
	$(MAKE) -s -C $(SIM_DIR)/obj -f Vbench.mk -j 4 OPT=-O0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(SIM_DIR)/compile.log

sim: sim-build
	@runs='$(if $(SIM_RUN),$(SIM_RUN),$(SIM_RUNS))'; IFS=','; for run in $$runs; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	  IFS=' '; $(SIM_DIR)/obj/bench $$run +period_ns=1.111 > $(SIM_DIR)/$$name.log 2>&1; \
	  echo "$$run: $$(grep -v '^-' $(SIM_DIR)/$$name.log | tail -1)"; IFS=','; \
	done

$(SIM_MODELS):
	mkdir -p $(SIM_DIR)
	test -f $(BUILD)/signoff/lsu/bench/models.sv || { echo "run make ci-bench once for the kit cell models"; exit 1; }
	cp $(BUILD)/signoff/lsu/bench/models.sv $@
