# Sequential equivalence of changed copies of the APB slave and the TAP, and
# proofs on the port partition as it is
#
# Each run is SBY:TASK:CHANGE:VERDICT. A PASS is an unbounded proof that the
# changed copy cannot be told apart at the module's pins. A FAIL expects a
# counterexample, which is the distinguishing sequence. An error, a time-out
# or an undecided proof fails the target. CHANGE none runs the task on the
# RTL without a changed copy, where a FAIL must come with a trace.
FORMAL_SECONDS ?= 900
FORMAL_RUNS ?= \
  apb_armed:from_reset:armed_set_on_take:PASS \
  apb_armed:from_reset:armed_inverted:FAIL \
  tap_test_mode:outside_reset:test_mode_no_reset:PASS \
  tap_test_mode:from_reset:test_mode_no_reset:FAIL \
  tap_test_mode:power_up:test_mode_no_reset:FAIL \
  port_nodes:built:none:PASS \
  port_nodes:depth_16:none:PASS \
  port_nodes:depth_2:none:PASS \
  port_nodes:front_push_2:none:FAIL \
  port_nodes:front_push_16:none:FAIL

.PHONY: formal
formal:
	@failed=0; \
	for run in $(FORMAL_RUNS); do \
	  IFS=: read -r sby task change verdict <<< "$$run"; \
	  if [ "$$change" = none ]; then \
	    BUILD=$(BUILD) FORMAL_SECONDS=$(FORMAL_SECONDS) \
	      bash tests/formal/prove.sh tests/formal/$$sby.sby $$task $$verdict || failed=$$((failed + 1)); \
	  else \
	    BUILD=$(BUILD) FORMAL_SECONDS=$(FORMAL_SECONDS) \
	      bash tests/formal/equiv.sh tests/formal/$$sby.sby $$task $$change $$verdict || failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "formal: $$failed of $(words $(FORMAL_RUNS)) runs not as expected"; \
	[ $$failed -eq 0 ]
