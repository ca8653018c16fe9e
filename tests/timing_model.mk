# Timing model of the routed top against the top's own port timing
#
# The routed top's port slacks are kept as files, one session a corner, so
# that the model sessions and the self-test reuse them until the database,
# the parasitics, the partition's views or the script change.
TIMING_MODEL_DIR ?= $(BUILD)/handoff/dqm_top
TIMING_MODEL_LOGS := $(CHECK_LOGS)/timing_model

.PHONY: check_timing_model check_timing_model_selftest
checks: check_timing_model check_timing_model_selftest

$(TIMING_MODEL_LOGS)/routed_%.txt: $(BUILD)/dqm_top/eco.odb $(BUILD)/dqm_top/final_%.spef $(BUILD)/dqm_port/dqm_port_%.lib \
  tests/check_timing_model.tcl tests/check_common.tcl constraints/dqm_top.sdc
	@mkdir -p $(TIMING_MODEL_LOGS)
	@status=0; CORNER=$* TIMING_VIEW=routed SLACK_FILE=$@ THREADS=$(THREADS) BUILD=$(BUILD) \
	  timeout 1800 $(PNR) -exit tests/check_timing_model.tcl > $(TIMING_MODEL_LOGS)/routed_$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^SLACKS ' $(TIMING_MODEL_LOGS)/routed_$*.log; then \
	  rm -f $@; \
	  grep -h '^CHECK .* FAIL' $(TIMING_MODEL_LOGS)/routed_$*.log \
	    || echo "CHECK check_timing_model FAIL: routed $* ended with status $$status, see $(TIMING_MODEL_LOGS)/routed_$*.log"; \
	  exit 1; \
	fi

# $(call timing_model_run,CORNER,MODEL,LOG) times the model at one corner
# against the routed slacks and leaves its status in $$status
timing_model_run = status=0; CORNER=$(1) TIMING_VIEW=model MODEL_LIB=$(2) SLACK_FILE=$(TIMING_MODEL_LOGS)/routed_$(1).txt \
  THREADS=$(THREADS) BUILD=$(BUILD) timeout 1800 $(PNR) -exit tests/check_timing_model.tcl > $(3) 2>&1 || status=$$?

# The models are the hand-off views, which handoff-abstract-dqm_top writes
# from the routed levels when they are missing or stale
TIMING_MODELS := handoff-abstract-dqm_top

# The full table and the pairs left out stay in the log, make shows the
# summary and the verdict
check_timing_model: $(TIMING_MODEL_LOGS)/routed_slow.txt $(TIMING_MODEL_LOGS)/routed_fast.txt $(TIMING_MODELS)
	@failed=0; \
	for corner in slow fast; do \
	  log=$(TIMING_MODEL_LOGS)/model_$$corner.log; \
	  $(call timing_model_run,$$corner,$(TIMING_MODEL_DIR)/dqm_top_$$corner.lib,$$log); \
	  grep -hE '^FIGURE (model|setup|hold|not compared) ' $$log | cut -c8- || true; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^CHECK' $$log | tail -n 1 | cut -d' ' -f3)" = PASS ]; then \
	    grep '^CHECK' $$log | tail -n 1; \
	  else \
	    grep -h '^CHECK .* FAIL' $$log || echo "CHECK check_timing_model FAIL: $$corner ended with status $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Copies of the slow model with one input's setup 0.3 ns higher and of the
# fast model with one output's delay 0.3 ns lower. The pin is one that the
# check passes on the unchanged model, and the check must fail naming it.
SELFTEST_DIR := $(TIMING_MODEL_LOGS)/selftest

check_timing_model_selftest: $(TIMING_MODEL_LOGS)/routed_slow.txt $(TIMING_MODEL_LOGS)/routed_fast.txt $(TIMING_MODELS) \
  tests/timing_model_selftest.py
	@mkdir -p $(SELFTEST_DIR)
	@failed=0; \
	for test in slow:setup:0.3 fast:delay:-0.3; do \
	  corner=$${test%%:*}; kind=$$(echo $$test | cut -d: -f2); shift=$${test##*:}; \
	  model=$(TIMING_MODEL_DIR)/dqm_top_$$corner.lib; changed=$(SELFTEST_DIR)/dqm_top_$$corner.lib; \
	  $(call timing_model_run,$$corner,$$model,$(SELFTEST_DIR)/unchanged_$$corner.log); \
	  if ! grep -q '^CHECK check_timing_model' $(SELFTEST_DIR)/unchanged_$$corner.log; then \
	    echo "CHECK check_timing_model_selftest FAIL: the check did not run on $$model"; failed=1; continue; \
	  fi; \
	  pin=$$(python3 tests/timing_model_selftest.py $$model $$changed $(SELFTEST_DIR)/unchanged_$$corner.log $$kind $$shift) \
	    || { echo "CHECK check_timing_model_selftest FAIL: no pin to change in $$model"; failed=1; continue; }; \
	  log=$(SELFTEST_DIR)/changed_$$corner.log; \
	  $(call timing_model_run,$$corner,$$changed,$$log); \
	  echo "changed copy: $$(grep -h '^CHECK' $$log | tail -n 1 | cut -d' ' -f2-)"; \
	  if [ $$status -ne 0 ] && [ "$$(grep '^CHECK' $$log | tail -n 1 | cut -d' ' -f3)" = FAIL: ] \
	     && grep -F "FAILING $$pin (" $$log; then \
	    echo "$$corner: $$kind of $$pin moved by $$shift ns, seen to fail"; \
	  else \
	    echo "CHECK check_timing_model_selftest FAIL: $$kind of $$pin moved by $$shift ns at $$corner was not named"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK check_timing_model_selftest PASS"; else exit 1; fi
