# Project checks: each target fails when its check fails or cannot run

.PHONY: checks
checks:

# Netlist simulations
# They run on the routed netlists of the final views. The top's netlist
# instantiates dqm_port, so its runs read the partition's netlist too. Cells
# use the kit's own models, which start from X.
SIM_DIR := $(BUILD)/checks_sim
SIM_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SOURCES := $(SIM_CELLS) $(SRAM_MODELS)
SIM_NETLISTS := $(BUILD)/dqm_port/final.v $(BUILD)/dqm_top/final.v

.PHONY: check_scan_shift check_tap_netlist check_bist_netlist check_reset_xprop
checks: check_scan_shift check_tap_netlist check_bist_netlist check_reset_xprop

# $(call netlist_sim,CHECK,LOG,TOP,FILES AND ARGUMENTS)
# Passes only on the testbench's own PASS line and a zero exit.
define netlist_sim
@mkdir -p $(SIM_DIR)
@if [ -z '$(call SIM_RUN,x,y)' ]; then echo "CHECK $(1) FAIL: SIM_RUN is not defined in tools/tools.mk"; exit 1; fi
@status=0; timeout 1800 $(call SIM_RUN,$(3),+define+FUNCTIONAL -Itests/sim $(addprefix -I,$(TOP_INC)) $(4)) \
  > $(2) 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && grep -q '^CHECK $(1) PASS' $(2) && ! grep -q '^CHECK $(1) FAIL' $(2); then \
  grep -h '^CHECK $(1) PASS' $(2); \
else \
  grep -h '^CHECK $(1) FAIL' $(2) || echo "CHECK $(1) FAIL: simulation ended with status $$status, see $(2)"; \
  exit 1; \
fi
endef

# Every chain, traced in the netlist and shifted through the real sequencer.
# A window of the shift goes to shift.vcd for the IR analysis in shift mode.
$(SIM_DIR)/chains.f: $(SIM_NETLISTS) tests/sim/scan_chains.py
	@mkdir -p $(SIM_DIR)
	python3 tests/sim/scan_chains.py $(BUILD)/dqm_top/final.v $(BUILD)/dqm_port/final.v $@ > $(SIM_DIR)/scan_chains.log 2>&1 \
	  || { cat $(SIM_DIR)/scan_chains.log; echo "CHECK check_scan_shift FAIL: chains not traced"; rm -f $@; exit 1; }
	@grep -h '^CHECK' $(SIM_DIR)/scan_chains.log

check_scan_shift: $(SIM_DIR)/chains.f
	$(call netlist_sim,check_scan_shift,$(SIM_DIR)/scan_shift.log,scan_shift_tb,\
	  $(SIM_SOURCES) $(SIM_NETLISTS) tests/sim/scan_shift_tb.sv -f $(SIM_DIR)/chains.f +vcd=$(SIM_DIR)/shift.vcd)

# Every instruction, held to the BSDL's opcodes, registers and cell order
check_tap_netlist: $(SIM_NETLISTS) $(BSDL_FACTS)
	$(call netlist_sim,check_tap_netlist,$(SIM_DIR)/tap.log,tap_bist_tb,\
	  $(SIM_SOURCES) $(SIM_NETLISTS) tests/sim/tap_bist_tb.sv +test=tap +bsdl=$(BSDL_FACTS))

check_bist_netlist: $(SIM_NETLISTS)
	$(call netlist_sim,check_bist_netlist,$(SIM_DIR)/bist.log,tap_bist_tb,\
	  $(SIM_SOURCES) $(SIM_NETLISTS) tests/sim/tap_bist_tb.sv +test=bist)

# Four-state reset of the RTL and of both netlists, the partition alone too
check_reset_xprop: $(SIM_NETLISTS)
	$(call netlist_sim,check_reset_xprop,$(SIM_DIR)/reset_rtl_top.log,reset_xprop_tb,\
	  $(SIM_SOURCES) $(TOP_RTL) tests/sim/reset_xprop_tb.sv +view=RTL)
	$(call netlist_sim,check_reset_xprop_port,$(SIM_DIR)/reset_rtl_port.log,reset_xprop_port_tb,\
	  $(SIM_SOURCES) $(PORT_RTL) tests/sim/reset_xprop_port_tb.sv +view=RTL)
	$(call netlist_sim,check_reset_xprop,$(SIM_DIR)/reset_netlist_top.log,reset_xprop_tb,\
	  $(SIM_SOURCES) $(SIM_NETLISTS) tests/sim/reset_xprop_tb.sv +view=netlist)
	$(call netlist_sim,check_reset_xprop_port,$(SIM_DIR)/reset_netlist_port.log,reset_xprop_port_tb,\
	  $(SIM_SOURCES) $(BUILD)/dqm_port/final.v tests/sim/reset_xprop_port_tb.sv +view=netlist)

# Final netlist and parasitics of each level, from its ECO database
# The extraction rules are nominal only, so the slow corner's max RC and the
# fast corner's min RC scale their capacitance by 1.12 and 0.88, as sign-off
# does. The rules hold no via resistance and the flow's set_layer_rc has
# changed the database's, so every cut layer first takes its value from the
# technology LEF.
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
RC_SCALES := slow:1.12 typ:1 fast:0.88

.PHONY: final-views
final-views: $(foreach level,dqm_port dqm_top,$(BUILD)/$(level)/final.v)

$(BUILD)/%/final.v $(BUILD)/%/final_slow.spef $(BUILD)/%/final_typ.spef $(BUILD)/%/final_fast.spef: \
  $(BUILD)/%/eco.odb $(TECH_LEF) tests/checks.mk
	{ echo 'read_db $(BUILD)/$*/eco.odb'; \
	  echo 'set_thread_count $(THREADS)'; \
	  awk '/^LAYER /{layer=$$2; type=""} /^END /{layer=""} layer != "" && $$1 == "TYPE" {type=$$2} \
	    layer != "" && type == "CUT" && $$1 == "RESISTANCE" {print "[[ord::get_db_tech] findLayer " layer "] setResistance " $$2}' $(TECH_LEF); \
	  echo 'extract_parasitics -ext_model_file $(PLATFORM)/IHP_rcx_patterns.rules'; \
	  echo 'write_spef $(BUILD)/$*/final_nominal.spef'; \
	  echo 'write_verilog $(BUILD)/$*/final.v'; } > $(BUILD)/$*/final_views.tcl
	$(PNR) -exit $(BUILD)/$*/final_views.tcl > $(BUILD)/$*/final_views.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/final_views.log; exit 1; }
	grep -q '^\*D_NET' $(BUILD)/$*/final_nominal.spef
	for scale in $(RC_SCALES); do \
	  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT '$${scale#*:}' PF/' $(BUILD)/$*/final_nominal.spef > $(BUILD)/$*/final_$${scale%:*}.spef; \
	  grep -q "^\*C_UNIT $${scale#*:} PF" $(BUILD)/$*/final_$${scale%:*}.spef; \
	done
	rm $(BUILD)/$*/final_nominal.spef

# Timing, clock and utilization checks of the routed levels
# $(call layout_check,NAME,LOG,ENVIRONMENT) shows the figures and passes only
# on a zero exit and the script's own PASS line.
CHECK_LOGS := $(BUILD)/checks_timing
FLAT_VIEWS := $(foreach level,dqm_port dqm_top,$(foreach view,final.v final_slow.spef final_fast.spef,$(BUILD)/$(level)/$(view)))

define layout_check
@mkdir -p $(CHECK_LOGS)
@status=0; $(3) THREADS=$(THREADS) BUILD=$(BUILD) timeout 1800 $(PNR) -exit tests/$(1).tcl > $(2) 2>&1 || status=$$?; \
grep -h '^FIGURE' $(2) | cut -c8- || true; \
if [ $$status -eq 0 ] && [ "$$(grep '^CHECK' $(2) | tail -n 1 | cut -d' ' -f3)" = PASS ]; then \
  grep '^CHECK' $(2) | tail -n 1; \
else \
  grep -h '^CHECK .* FAIL' $(2) || echo "CHECK $(1) FAIL: ended with status $$status, see $(2)"; \
  exit 1; \
fi
endef

.PHONY: check_flat_timing check_clock_tree check_shift_edges check_utilization
checks: check_flat_timing check_clock_tree check_shift_edges check_utilization

check_flat_timing: $(FLAT_VIEWS)
	$(call layout_check,check_flat_timing,$(CHECK_LOGS)/flat_timing.log,DQM_MODE=func)

# Insertion and skew in func, and clock-pin slew in every mode
check_clock_tree: $(FLAT_VIEWS)
	$(call layout_check,check_clock_tree,$(CHECK_LOGS)/clock_tree_func.log,DQM_MODE=func)
	$(call layout_check,check_clock_tree,$(CHECK_LOGS)/clock_tree_bist.log,DQM_MODE=bist)
	$(call layout_check,check_clock_tree,$(CHECK_LOGS)/clock_tree_capture.log,DQM_MODE=capture)
	$(call layout_check,check_clock_tree,$(CHECK_LOGS)/clock_tree_shift.log,DQM_MODE=shift)

check_shift_edges: $(FLAT_VIEWS)
	$(call layout_check,check_shift_edges,$(CHECK_LOGS)/shift_edges.log,DQM_MODE=shift)

check_utilization: $(BUILD)/dqm_port/eco.odb $(BUILD)/dqm_top/eco.odb
	$(call layout_check,check_utilization,$(CHECK_LOGS)/utilization_dqm_port.log,LEVEL=dqm_port)
	$(call layout_check,check_utilization,$(CHECK_LOGS)/utilization_dqm_top.log,LEVEL=dqm_top)

# Static IR drop of each level against its share of the 2% per rail, in the
# functional full load and in shift, at 1.25 times the larger power
# (tests/check_ir.tcl). The full load is the bench's workload run on the
# routed netlists, of which tests/sim/ir_workload_vcd.sv dumps ten dequeue
# periods; the shift's window is the one that check_scan_shift dumps, and
# the script judges that dump itself, so a failing chain run still leaves it.
.PHONY: check_ir
checks: check_ir

IR_BENCH := $(BENCH_FILES) tests/sim/ir_workload_vcd.sv

$(SIM_DIR)/workload.vcd: $(SIM_NETLISTS) $(IR_BENCH) $(wildcard $(addsuffix /*.svh,$(BENCH_INC)))
	@mkdir -p $(SIM_DIR)
	@status=0; timeout 1800 $(call SIM_RUN,ir_workload_vcd,+define+FUNCTIONAL -Itests/sim $(addprefix -I,$(TOP_INC) $(BENCH_INC)) \
	  $(SIM_SOURCES) $(SIM_NETLISTS) $(IR_BENCH) +test=workload +period_ns=6.4 +vcd=$@.part) \
	  > $(SIM_DIR)/workload.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/workload.log | grep -c '^BENCH PASS')" = 1 ] \
	   && ! grep -q 'BENCH FAIL' $(SIM_DIR)/workload.log && grep -q '^IR_VCD end_ns' $(SIM_DIR)/workload.log; then \
	  mv $@.part $@; grep -h '^IR_VCD' $(SIM_DIR)/workload.log; \
	else \
	  rm -f $@.part; echo "CHECK check_ir FAIL: the workload run on the netlists ended with status $$status, see $(SIM_DIR)/workload.log"; \
	  exit 1; \
	fi

$(SIM_DIR)/shift.vcd: $(SIM_NETLISTS) tests/sim/scan_shift_tb.sv
	-@$(MAKE) --no-print-directory check_scan_shift
	@test -s $@ || { echo "CHECK check_ir FAIL: check_scan_shift wrote no $@"; exit 1; }

check_ir: $(BUILD)/dqm_port/eco.odb $(BUILD)/dqm_top/eco.odb $(BUILD)/dqm_port/dqm_port_typ.lib \
  $(BUILD)/dqm_port/final_typ.spef $(BUILD)/dqm_top/final_typ.spef $(SIM_DIR)/workload.vcd $(SIM_DIR)/shift.vcd
	$(call layout_check,check_ir,$(CHECK_LOGS)/ir_dqm_port.log,LEVEL=dqm_port)
	$(call layout_check,check_ir,$(CHECK_LOGS)/ir_dqm_top.log,LEVEL=dqm_top)

# Floorplan and scan targets of each placed level (tests/check_floorplan.tcl).
# A failure passes only as a listed miss: its check and key stand in
# tests/listed_misses.txt with the reason, and make prints it as such.
.PHONY: check_floorplan
checks: check_floorplan

check_floorplan: $(BUILD)/dqm_port/place.odb $(BUILD)/dqm_top/place.odb tests/listed_misses.txt
	@mkdir -p $(CHECK_LOGS)
	@unlisted=0; \
	for level in dqm_port dqm_top; do \
	  log=$(CHECK_LOGS)/floorplan_$$level.log; \
	  status=0; LEVEL=$$level DEF=$(BUILD)/$$level/place.def PORT_LEF=$(BUILD)/dqm_port/dqm_port.lef \
	    PORT_LIB_SLOW=$(BUILD)/dqm_port/dqm_port_slow.lib timeout 1800 $(PNR) -exit tests/check_floorplan.tcl > $$log 2>&1 || status=$$?; \
	  passes=$$(grep -c '^PASS ' $$log || true); \
	  fails=$$(grep '^FAIL ' $$log | cut -d' ' -f2 | tr -d ':' || true); \
	  if [ "$$passes" -eq 0 ] && [ -z "$$fails" ]; then echo "CHECK check_floorplan FAIL: $$level did not run, see $$log"; unlisted=1; continue; fi; \
	  if [ $$status -ne 0 ] && [ -z "$$fails" ]; then echo "CHECK check_floorplan FAIL: $$level ended with status $$status, see $$log"; unlisted=1; fi; \
	  for key in $$fails; do \
	    if grep -q "^check_floorplan $$key " tests/listed_misses.txt; then \
	      echo "LISTED MISS $$level: $$(grep -h "^FAIL $$key:" $$log)"; \
	    else \
	      echo "CHECK check_floorplan FAIL: $$level: $$(grep -h "^FAIL $$key:" $$log)"; unlisted=1; \
	    fi; \
	  done; \
	  echo "check_floorplan $$level: $$passes passed"; \
	done; \
	if [ $$unlisted -ne 0 ]; then exit 1; fi; \
	echo "CHECK check_floorplan PASS"

# Enables of the top's SRAMs, in the synthesized and the routed netlist
.PHONY: check_sram_enables check_flow_verdict
checks: check_sram_enables

check_sram_enables: $(BUILD)/dqm_top/synth.v $(BUILD)/dqm_top/final.v
	python3 tests/check_sram_enables.py $(BUILD)/dqm_top/synth.v
	python3 tests/check_sram_enables.py $(BUILD)/dqm_top/final.v

# Self-test of the routed stages' verdict in the flow
check_flow_verdict:
	bash tests/flow_verdict_selftest.sh
