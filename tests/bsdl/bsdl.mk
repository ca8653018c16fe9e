# BSDL of dqm_top, generated from the RTL, and the facts the TAP netlist run checks

BSDL := doc/dqm_top.bsd
BSDL_DIR := $(BUILD)/bsdl
BSDL_SOURCES := $(addprefix rtl/top/,dqm_tap.sv dqm_boundary_scan.sv dqm_boundary_input_cell.sv \
  dqm_boundary_output_cell.sv dqm_top.sv) constraints/dqm_top.sdc tests/bsdl/bsdl.py
BSDL_FACTS := $(BSDL_DIR)/dqm_top_facts.txt

.PHONY: bsdl check_bsdl check_tap_bsdl_selftest
checks: check_bsdl

# Writes the committed file; check_bsdl fails until it is committed again
bsdl: $(BSDL_SOURCES)
	python3 tests/bsdl/bsdl.py rtl constraints/dqm_top.sdc $(BSDL)

check_bsdl: $(BSDL_SOURCES)
	@mkdir -p $(BSDL_DIR)
	@python3 tests/bsdl/bsdl.py rtl constraints/dqm_top.sdc $(BSDL_DIR)/dqm_top.bsd > $(BSDL_DIR)/bsdl.log 2>&1 \
	  || { cat $(BSDL_DIR)/bsdl.log; echo "CHECK check_bsdl FAIL: the BSDL could not be generated"; exit 1; }
	@test -s $(BSDL) || { echo "CHECK check_bsdl FAIL: $(BSDL) is missing"; exit 1; }
	@if diff -u $(BSDL) $(BSDL_DIR)/dqm_top.bsd > $(BSDL_DIR)/bsdl.diff; then \
	  echo "CHECK check_bsdl PASS: $(BSDL) matches the RTL"; \
	else \
	  head -20 $(BSDL_DIR)/bsdl.diff; echo "CHECK check_bsdl FAIL: $(BSDL) differs from the RTL, see $(BSDL_DIR)/bsdl.diff"; exit 1; \
	fi

$(BSDL_FACTS): $(BSDL) tests/bsdl/bsdl_facts.py
	@mkdir -p $(BSDL_DIR)
	python3 tests/bsdl/bsdl_facts.py $(BSDL) $@ || { rm -f $@; echo "CHECK check_tap_netlist FAIL: $(BSDL) cannot be read"; exit 1; }

# The TAP netlist run against two wrong copies of the BSDL: two input cells
# swapped, and IDCODE given an opcode of BYPASS. Each run stops at its first
# error and must fail, naming the cell or the opcode.
BSDL_WRONG := swap:cell~189~ opcode:opcode~0011~

check_tap_bsdl_selftest: $(BSDL) tests/bsdl/bsdl_facts.py $(BUILD)/dqm_top/final.v $(BUILD)/dqm_port/final.v
	@mkdir -p $(BSDL_DIR)/selftest
	@sed -e 's/apb_pwdata(31)/apb_pwdata(@)/; s/apb_pwdata(30)/apb_pwdata(31)/; s/apb_pwdata(@)/apb_pwdata(30)/' \
	  $(BSDL) > $(BSDL_DIR)/selftest/swap.bsd
	@sed -e 's/^\( *"IDCODE *\)(0001)/\1(0011)/; s/^\( *"BYPASS *(1111\), 0011,/\1, 0001,/' \
	  $(BSDL) > $(BSDL_DIR)/selftest/opcode.bsd
	@failed=0; \
	for wrong in $(BSDL_WRONG); do \
	  name=$${wrong%%:*}; expected=$$(echo "$${wrong#*:}" | tr '~' ' '); \
	  copy=$(BSDL_DIR)/selftest/$$name.bsd; log=$(BSDL_DIR)/selftest/$$name.log; \
	  if [ "$$(diff $(BSDL) $$copy | grep -c '^>')" != 2 ]; then \
	    echo "CHECK check_tap_bsdl_selftest FAIL: the $$name copy does not change two lines"; failed=1; continue; \
	  fi; \
	  python3 tests/bsdl/bsdl_facts.py $$copy $(BSDL_DIR)/selftest/$$name.txt > $$log 2>&1 \
	    || { cat $$log; echo "CHECK check_tap_bsdl_selftest FAIL: the $$name copy is not a readable BSDL"; failed=1; continue; }; \
	  status=0; timeout 1800 $(call SIM_RUN,tap_bist_tb,+define+FUNCTIONAL -Itests/sim $(addprefix -I,$(TOP_INC)) \
	    $(SIM_SOURCES) $(SIM_NETLISTS) tests/sim/tap_bist_tb.sv +test=tap +bsdl=$(BSDL_DIR)/selftest/$$name.txt \
	    +stop_at_error +check=check_tap_netlist) >> $$log 2>&1 || status=$$?; \
	  line=$$(grep -h '^CHECK check_tap_netlist FAIL' $$log || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && ! grep -q '^CHECK check_tap_netlist PASS' $$log \
	     && echo "$$line" | grep -qF "$$expected"; then \
	    echo "$$name: $$line"; \
	  else \
	    echo "CHECK check_tap_bsdl_selftest FAIL: the $$name copy did not fail naming $$expected, see $$log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "CHECK check_tap_bsdl_selftest PASS: a swapped cell pair and a wrong opcode fail the TAP netlist run"
