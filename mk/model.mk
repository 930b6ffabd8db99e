# MURPHI MODELS
# Each run is a copy of a model with some constants changed by sed. A run named in
# MODEL_MUTANTS has one rule broken on purpose, or a witness invariant that must be violated to
# show a case is reached, and passes only if it fails with its message.
MODEL_DIR := build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_SOURCES := model/murphi/l2_protocol.m model/murphi/lsu_pipeline.m

MODEL_NO_LIVENESS := /^liveness/,$$d
MODEL_S4 := s/^  LINE_COUNT: 2;/  LINE_COUNT: 3;/;s/^  WAY_COUNT: 2;/  WAY_COUNT: 3;/;s/^  OTHER_SHARED_READS: true;/  OTHER_SHARED_READS: false;/;s/^  OTHER_WRITEBACKS: true;/  OTHER_WRITEBACKS: false;/;s/^  EXCLUSIVE_GRANTS: true;/  EXCLUSIVE_GRANTS: false;/
MODEL_PROGRAM1 := s/^  PROGRAM: 0;/  PROGRAM: 1;/
MODEL_PROBE := s/^  PROBES: 0;/  PROBES: 1;/;$(MODEL_NO_LIVENESS)
MODEL_EVICT := s/^  EVICTIONS: 0;/  EVICTIONS: 1;/;$(MODEL_NO_LIVENESS)
MODEL_SHORT := s/^  OP_COUNT: 5;/  OP_COUNT: 4;/
MODEL_FILLERS := s/^  FILLERS: false;/  FILLERS: true;/;$(MODEL_NO_LIVENESS)
model_break = s/^  $(1): true;/  $(1): false;/

MODEL_CHECKS := l2_full l2_s4 pipe_merge pipe_halves pipe_probe_0 pipe_probe_1 \
  pipe_evict_0 pipe_evict_1 pipe_fillers
MODEL_MUTANTS := l2_no_fill_wait l2_ack_before_writeback l2_read_before_writeback \
  l2_no_probe_buffer pipe_no_merge_stop pipe_lost_wakeup pipe_no_urgent pipe_no_handshake \
  pipe_evict_no_lq pipe_early_classify l2_s4_reached pipe_victim_reached

# L2 protocol: two lines in two ways with all traffic, and three lines in three ways for S4
$(MODEL_DIR)/l2_full.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_s4.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_s4.result: MODEL_EDIT := $(MODEL_S4)
$(MODEL_DIR)/l2_no_fill_wait.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_no_fill_wait.result: MODEL_EDIT := $(call model_break,PROBE_WAITS_FOR_FILL)
$(MODEL_DIR)/l2_no_fill_wait.result: MODEL_EXPECT := directory includes unit copy
$(MODEL_DIR)/l2_ack_before_writeback.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_ack_before_writeback.result: MODEL_EDIT := $(call model_break,PROBE_AFTER_WRITEBACK)
$(MODEL_DIR)/l2_ack_before_writeback.result: MODEL_EXPECT := writeback from a non-owner
$(MODEL_DIR)/l2_read_before_writeback.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_read_before_writeback.result: MODEL_EDIT := $(call model_break,READ_AFTER_WRITEBACK)
$(MODEL_DIR)/l2_read_before_writeback.result: MODEL_EXPECT := writeback from a non-owner
$(MODEL_DIR)/l2_no_probe_buffer.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_no_probe_buffer.result: MODEL_EDIT := $(MODEL_S4);$(call model_break,PROBE_BUFFER)
$(MODEL_DIR)/l2_no_probe_buffer.result: MODEL_EXPECT := deadlock
$(MODEL_DIR)/l2_s4_reached.result: MODEL_SOURCE := l2_protocol
$(MODEL_DIR)/l2_s4_reached.result: MODEL_EDIT := $(MODEL_S4);s/^  S4_WITNESS: false;/  S4_WITNESS: true;/
$(MODEL_DIR)/l2_s4_reached.result: MODEL_EXPECT := S4 case reached

# Pipeline: both programs alone, with one probe, with one eviction, and with filler loads.
# Program 1 runs without store 3 under a probe or an eviction to finish in time.
$(MODEL_DIR)/pipe_halves.result: MODEL_EDIT := $(MODEL_PROGRAM1)
$(MODEL_DIR)/pipe_probe_0.result: MODEL_EDIT := $(MODEL_PROBE)
$(MODEL_DIR)/pipe_probe_1.result: MODEL_EDIT := $(MODEL_PROBE);$(MODEL_PROGRAM1);$(MODEL_SHORT)
$(MODEL_DIR)/pipe_evict_0.result: MODEL_EDIT := $(MODEL_EVICT)
$(MODEL_DIR)/pipe_evict_1.result: MODEL_EDIT := $(MODEL_EVICT);$(MODEL_PROGRAM1);$(MODEL_SHORT)
$(MODEL_DIR)/pipe_fillers.result: MODEL_EDIT := $(MODEL_FILLERS)
$(MODEL_DIR)/pipe_no_merge_stop.result: MODEL_EDIT := $(call model_break,MERGE_STOP)
$(MODEL_DIR)/pipe_no_merge_stop.result: MODEL_EXPECT := drained doubleword lost a newer byte
$(MODEL_DIR)/pipe_lost_wakeup.result: MODEL_EDIT := $(call model_break,WAKE_IN_FLIGHT);$(MODEL_NO_LIVENESS)
$(MODEL_DIR)/pipe_lost_wakeup.result: MODEL_EXPECT := deadlock
$(MODEL_DIR)/pipe_no_urgent.result: MODEL_EDIT := $(MODEL_FILLERS);$(call model_break,URGENT_DRAIN)
$(MODEL_DIR)/pipe_no_urgent.result: MODEL_EXPECT := urgent store starved of its half
$(MODEL_DIR)/pipe_no_handshake.result: MODEL_EDIT := $(MODEL_PROBE);$(call model_break,COMMIT_HANDSHAKE)
$(MODEL_DIR)/pipe_no_handshake.result: MODEL_EXPECT := flagged operation never committed
$(MODEL_DIR)/pipe_evict_no_lq.result: MODEL_EDIT := $(MODEL_EVICT);$(call model_break,EVICT_CHECKS_LQ)
$(MODEL_DIR)/pipe_evict_no_lq.result: MODEL_EXPECT := load returned a stale or wrong value
$(MODEL_DIR)/pipe_early_classify.result: MODEL_EDIT := $(MODEL_PROBE);$(call model_break,CLASSIFY_LATE)
$(MODEL_DIR)/pipe_early_classify.result: MODEL_EXPECT := committed store keeps its line
$(MODEL_DIR)/pipe_victim_reached.result: MODEL_EDIT := $(MODEL_EVICT);$(MODEL_PROGRAM1);$(MODEL_SHORT);s/^  VICTIM_WITNESS: false;/  VICTIM_WITNESS: true;/
$(MODEL_DIR)/pipe_victim_reached.result: MODEL_EXPECT := victim with uncommitted stores chosen

# Runs without the liveness property check deadlock as a state whose every move is a self-loop.
MODEL_SOURCE ?= lsu_pipeline
MODEL_EXPECT ?= pass
model_deadlock = $(if $(findstring liveness,$(MODEL_EDIT)),stuttering,stuck)

.PHONY: model model-traces

model:
	$(MAKE) --no-print-directory -k -j1 $(foreach run,$(MODEL_CHECKS) $(MODEL_MUTANTS),$(MODEL_DIR)/$(run).result)
	@cat $(foreach run,$(MODEL_CHECKS) $(MODEL_MUTANTS),$(MODEL_DIR)/$(run).result)

# A run's verifier exits 0 when it finds no error. A time-out fails every run.
$(MODEL_DIR)/%.result: $(MODEL_SOURCES) mk/model.mk
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	sed -e '$(MODEL_EDIT)' model/murphi/$(MODEL_SOURCE).m > $(MODEL_DIR)/$*.m
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(model_deadlock) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then verdict="FAIL time-out"; \
	elif [ '$(MODEL_EXPECT)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then verdict=PASS; \
	  else verdict="FAIL error found"; fi; \
	else \
	  grep -E '^(Startstate|Rule) ' $(MODEL_DIR)/$*.log > $(MODEL_DIR)/$*.trace; \
	  if [ $$status -ne 0 ] && grep -qF '$(MODEL_EXPECT)' $(MODEL_DIR)/$*.log; then \
	    verdict="PASS (fails as intended, $$(wc -l < $(MODEL_DIR)/$*.trace) steps)"; \
	  else verdict="FAIL did not fail with: $(MODEL_EXPECT)"; fi; \
	fi; \
	printf '%-26s %-45s %s, %s s\n' $* "$$verdict" "$$states" $$seconds > $(MODEL_DIR)/$*.tmp; \
	cat $(MODEL_DIR)/$*.tmp; \
	case "$$verdict" in PASS*) mv $(MODEL_DIR)/$*.tmp $@ ;; *) exit 1 ;; esac

# Counterexamples of the broken-rule runs, kept as inputs for directed bench tests
model-traces: $(foreach run,$(MODEL_MUTANTS),$(MODEL_DIR)/$(run).result)
	@mkdir -p tests/cases/murphi
	@for run in $(MODEL_MUTANTS); do \
	  { echo "# Generated by make model-traces from the run $$run of mk/model.mk."; \
	    grep -E 'Assertion failed|invariant .* failed|deadlock|error' $(MODEL_DIR)/$$run.log \
	      | grep -v 'error(s) found\|error trace' | head -1 | sed 's/^[[:space:]]*/# /'; \
	    cat $(MODEL_DIR)/$$run.trace; } > tests/cases/murphi/$$run.trace; \
	done
