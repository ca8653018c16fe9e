# Netlist simulations with the routed delays, at the slow and the fast corner
#
# Each level's SDF comes from its ECO database with the corner's Liberty and
# parasitics, in func mode with propagated clocks. The top's SDF holds the
# partitions as timing models too, which the simulator must not take: each
# copy of dqm_port is annotated at its own scope from the partition's SDF
# instead, so those cells are cut from the top's file. The slow runs take the
# SDF's max values and the fast runs its min.
#
# What the simulator takes and what not, from its annotation summary:
# - every cell's IOPATH and TIMINGCHECK rows at both levels, every cell
#   matched (3 cells of the partition are only partly annotated)
# - the SRAMs' rows too, because the timed runs leave FUNCTIONAL undefined and
#   the kit's SRAM models keep their specify block then
# - every wire, also those from a level's input ports (SIM_RUN_TIMED asks
#   for those)
# - not the top's wires into the partitions' pins (728 rows, at most 157 ps
#   at slow, on scan_in of partition 1). They end at a port of another scope
#   and stay unresolved, so those nets keep only the partition's share.
# - not the SDC's on-chip derates, which write_sdf leaves out
# The scope annotation was seen to act: in the slow shift the flop
# u_cache/node_14__0__reg of u_port0 switched 0.483 ns (rise) and 0.473 ns
# (fall) after its clock pin, the partition SDF's CLK to Q of that flop.
SDF_CORNERS := slow fast
SDF_MTM := slow:max fast:min
TIMED_DIR := $(BUILD)/checks_sim_timed
PARTITIONS := u_port0 u_port1 u_port2 u_port3

# $(call sdf_rule,LEVEL,CORNER)
define sdf_rule
$(BUILD)/$(1)/final_$(2).sdf: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final_$(2).spef tests/sim/write_sdf.tcl \
  constraints/$(1).sdc $(if $(filter dqm_top,$(1)),$(BUILD)/dqm_port/dqm_port_$(2).lib)
	LEVEL=$(1) CORNER=$(2) BUILD=$(BUILD) THREADS=$(THREADS) $$(PNR) -exit tests/sim/write_sdf.tcl > $(BUILD)/$(1)/sdf_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/sdf_$(2).log; exit 1; }
	@grep -q '^SDF $(1) $(2) written' $(BUILD)/$(1)/sdf_$(2).log
endef
$(foreach level,dqm_port dqm_top,$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_rule,$(level),$(corner)))))

# The top's SDF without the partitions' timing models
$(BUILD)/dqm_top/sim_%.sdf: $(BUILD)/dqm_top/final_%.sdf
	awk '/^ \(CELL$$/ {getline type; if (type ~ /CELLTYPE "dqm_port"/) {cut++; skip = 1; next} print; print type; next} \
	  skip && /^ \)$$/ {skip = 0; next} !skip {print} END {if (cut != 4) exit 1}' $< > $@.part
	mv $@.part $@

.PHONY: sdf
sdf: $(foreach corner,$(SDF_CORNERS),$(BUILD)/dqm_port/final_$(corner).sdf $(BUILD)/dqm_top/sim_$(corner).sdf)

# $(call sdf_scopes,TESTBENCH,CORNER)
sdf_scopes = $(1).u_dut=$(BUILD)/dqm_top/sim_$(2).sdf \
  $(foreach partition,$(PARTITIONS),$(1).u_dut.$(partition)=$(BUILD)/dqm_port/final_$(2).sdf)

# $(call timed_sim,CHECK,TESTBENCH,CORNER,FILES AND ARGUMENTS[,RESET RULE FILES])
# Passes on the testbench's own PASS line, a zero exit and a report of timing
# violations with none after the resets are released at 200 ns. Before that
# every flop is held in reset while its inputs settle from X, and the kit's
# checks have no reset or scan-enable condition, so those rows are listed but
# pass.
#
# The TAP and BIST runs end with the core reset at the end of BIST, which
# clears the partitions asynchronously, and clear-to-Q arcs are not timed
# statically. There a row later than 200 ns passes too if its flop's RESET_B
# is reached from the partition's rst_n pin through buffers and the reset
# synchroniser (its flops and bypass mux) alone, and its reference time lies
# inside that partition copy's reset window, from the fall of rst_n to its
# rise, as the testbench recorded it. Such a flop is cleared before the pin
# rises whatever it captured, so the event cannot change any value after the
# reset. The testbench fails a window shorter than 4 clk cycles, and an
# inverter or any other logic on the reset path keeps a flop out of the
# rule. On the build of 2933290 this excused one setup event in each slow
# run and none at fast: the scan data of u_port2/u_cache/flow_31__5__reg,
# 66 ps short (BIST run at 22.70 us, TAP run at 1888.6 us), which the clear
# of u_reset_sync/stage2_reg switched 0.6 ns after rst_n fell and 1.6 ns
# before the flop's own clear. The windows there were about 41 ns long.
TCHK_KNOWN_BEFORE_PS := 200000
RESET_FLOPS := $(TIMED_DIR)/dqm_port_reset_flops.txt

$(RESET_FLOPS): $(BUILD)/dqm_port/final.v tests/sim/reset_tree.py
	@mkdir -p $(@D)
	python3 tests/sim/reset_tree.py $< $@.part
	mv $@.part $@

# The kit's models check SCD against CLK with no scan-enable condition, and the
# chains, stitched by place, may feed SCD from a flop of another clock. The
# TAP and BIST runs hold scan_en low, so a row at the SCD check of a scan flop
# whose SCE follows scan_en through buffers and inverter pairs cannot change
# any value either, and passes. tests/sim/scan_data_rows.py lists those
# checks by instance, kind and limit from the netlists and the corner's SDF,
# leaving out any limit that a check at D or SCE of the same flop comes
# within 1 ps of. On the build of 66096c2 this excused one setup event at
# fast: SCD of u_regs/rsp_valid_reg, driven by u_apb/u_core_up_sync/stage2
# (on pclk), rose 125 ps before the clk edge 31 ns after the end-of-BIST
# reset, with SCE low (132 ps limit, the SDF's SCD setup).
# $(call scan_rows_file,CORNER)
scan_rows_file = $(TIMED_DIR)/scan_data_rows_$(1).txt

$(TIMED_DIR)/scan_data_rows_%.txt: $(BUILD)/dqm_top/final.v $(BUILD)/dqm_top/sim_%.sdf $(BUILD)/dqm_port/final.v \
  $(BUILD)/dqm_port/final_%.sdf tests/sim/scan_data_rows.py tests/sim/reset_tree.py
	@mkdir -p $(@D)
	python3 tests/sim/scan_data_rows.py tap_bist_tb.u_dut $(patsubst $*:%,%,$(filter $*:%,$(SDF_MTM))) \
	  $(BUILD)/dqm_top/final.v $(BUILD)/dqm_top/sim_$*.sdf $(BUILD)/dqm_port/final.v $(BUILD)/dqm_port/final_$*.sdf $@.part
	mv $@.part $@

define timed_sim
@mkdir -p $(TIMED_DIR)
@if [ -z '$(call SIM_RUN_TIMED,x,y,max,z,r)' ]; then echo "CHECK $(1)_timed_$(3) FAIL: SIM_RUN_TIMED is not defined in tools/tools.mk"; exit 1; fi
@rm -f $(TIMED_DIR)/$(1)_$(3).tchk $(TIMED_DIR)/$(1)_$(3).windows
@status=0; start=$$(date +%s); \
timeout 3600 $(call SIM_RUN_TIMED,$(2),-Itests/sim $(addprefix -I,$(TOP_INC)) $(4),$(patsubst $(3):%,%,$(filter $(3):%,$(SDF_MTM))),\
  $(call sdf_scopes,$(2),$(3)),$(TIMED_DIR)/$(1)_$(3).tchk) > $(TIMED_DIR)/$(1)_$(3).log 2>&1 || status=$$?; \
echo "$(1)_timed_$(3): $$(( $$(date +%s) - start )) s"; \
$(call SIM_SDF_SUMMARY,$(TIMED_DIR)/$(1)_$(3).log); \
if [ $$status -eq 0 ] && grep -q '^CHECK $(1) PASS' $(TIMED_DIR)/$(1)_$(3).log && ! grep -q '^CHECK $(1) FAIL' $(TIMED_DIR)/$(1)_$(3).log; then \
  $(call SIM_VIOLATIONS,$(1)_timed_$(3),$(TIMED_DIR)/$(1)_$(3).tchk,$(TCHK_KNOWN_BEFORE_PS),$(5)); \
else \
  grep -h '^CHECK $(1) FAIL' $(TIMED_DIR)/$(1)_$(3).log || true; \
  echo "CHECK $(1)_timed_$(3) FAIL: simulation ended with status $$status, see $(TIMED_DIR)/$(1)_$(3).log"; \
  exit 1; \
fi
endef

TIMED_SOURCES := $(SIM_CELLS) $(SRAM_MODELS) $(SIM_NETLISTS)

# The per-corner pattern rules stay out of .PHONY, where make would not search them
.PHONY: check_scan_shift_timed check_tap_netlist_timed check_bist_netlist_timed check_timing_violations_selftest
checks: check_scan_shift_timed check_tap_netlist_timed check_bist_netlist_timed check_timing_violations_selftest
check_scan_shift_timed: $(foreach corner,$(SDF_CORNERS),check_scan_shift_timed_$(corner))
check_tap_netlist_timed: $(foreach corner,$(SDF_CORNERS),check_tap_netlist_timed_$(corner))
check_bist_netlist_timed: $(foreach corner,$(SDF_CORNERS),check_bist_netlist_timed_$(corner))

# Every clock runs at its specified period (clk 6.4 ns, pclk 20 ns, tck 100 ns,
# test_clk 10 ns), and the whole shift runs. scan_out is strobed 3 ns after
# the falling edge that starts a round, so 8 ns after partition 3's edge,
# which leaves the tester the 2 ns of the shift constraints. At half a period
# partition 3's chains came one round late at slow.
check_scan_shift_timed_%: $(SIM_DIR)/chains.f sdf
	$(call timed_sim,check_scan_shift,scan_shift_tb,$*,$(TIMED_SOURCES) tests/sim/scan_shift_tb.sv -f $(SIM_DIR)/chains.f +strobe_ns=3)

# The timed TAP run checks every instruction, and the boundary register's
# order at every sixteenth cell and the last of each kind; the delay-free run
# checks every cell.
check_tap_netlist_timed_%: sdf $(BSDL_FACTS) $(RESET_FLOPS) $(TIMED_DIR)/scan_data_rows_%.txt
	$(call timed_sim,check_tap_netlist,tap_bist_tb,$*,$(TIMED_SOURCES) tests/sim/tap_bist_tb.sv +test=tap \
	  +bsdl=$(BSDL_FACTS) +cell_stride=16 +reset_windows=$(TIMED_DIR)/check_tap_netlist_$*.windows,\
	  $(TIMED_DIR)/check_tap_netlist_$*.windows $(RESET_FLOPS) $(call scan_rows_file,$*))

check_bist_netlist_timed_%: sdf $(RESET_FLOPS) $(TIMED_DIR)/scan_data_rows_%.txt
	$(call timed_sim,check_bist_netlist,tap_bist_tb,$*,$(TIMED_SOURCES) tests/sim/tap_bist_tb.sv +test=bist \
	  +reset_windows=$(TIMED_DIR)/check_bist_netlist_$*.windows,$(TIMED_DIR)/check_bist_netlist_$*.windows $(RESET_FLOPS) \
	  $(call scan_rows_file,$*))

# The verdict, the reset trace and the scan data list must fail on doctored
# reports, window records, netlists and SDF, and pass on a good set
check_timing_violations_selftest: tests/sim/timing_violations_selftest.sh tests/sim/reset_tree.py tests/sim/scan_data_rows.py \
  tools/timing_violations.py
	bash tests/sim/timing_violations_selftest.sh $(TIMED_DIR)/selftest
