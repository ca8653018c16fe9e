# Tool commands for the Makefile: synthesis, the router, the simulator and equivalence

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis of $(LEVEL) into $(SYNTH_OUT); the script reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# RTL lint of hand-written SystemVerilog, per level
# $(1): top, $(2): include folders as -I options, $(3): files, $(4): black boxes, $(5): models of kit cells and macros
SYNTH_LINT = $(SYNTH) lint --rules chip --top $(1) $(2) $(foreach box,$(4),--blackbox $(box)) $(foreach model,$(5),--ours $(model)) $(3)

# Equivalence of a level's synthesized netlist with its RTL, in the folder $(1)
# that the synthesis run prepared (job.yaml beside the folder in/)
EQUIV_RUN = (cd $(1) && $(EQUIV_TOOL) --config job.yaml)

# Equivalence of a level's routed netlist with its RTL, in the real folder $(1)
# $(2): the script's settings (LEVEL, NETLIST, RTL_FILES, CLOCKS, HEAD_DEPTH, THREADS)
EQUIV_FINAL_SCRIPT := tools/equiv_final.tcl
EQUIV_FINAL_RUN = $(2) EQUIV_DIR=$(1) $(SYNTH) $(EQUIV_FINAL_SCRIPT) && $(call EQUIV_RUN,$(1))

# Delay-free Verilog models of the cells of a Liberty file: $(1) Liberty, $(2) output
SYNTH_CELL_MODELS = $(SYNTH) -e "read_liberty $(1); write_cell_models $(2)"

# Netlist simulation: $(1) top module, $(2) files and options
SIM_RUN = $(SIM) sim --top $(1) -nospecify --threads $(THREADS) $(2)

# Netlist simulation with routed delays: $(1) top module, $(2) files and options,
# $(3) min or max of the SDF triples, $(4) SDF files as SCOPE=FILE, $(5) report of timing violations.
# Negative limits act, because the kit's models route data and clock through
# their check's delayed nets. Wire delays to a scope's ports are kept, where
# the top's SDF ends at the partitions' pins.
SIM_RUN_TIMED = $(SIM) sim --top $(1) --threads $(THREADS) -sdf_mtm $(3) $(foreach sdf,$(4),-sdf $(3):$(sdf)) \
  -sdf_port_wires -neg_tchk -tchk_report $(5) $(2)

# Verdict on a timed run's report of violations: $(1) check name, $(2) report, $(3) time in ps before which rows are known,
# $(4) optionally the reset windows and the list of partition flops reset from rst_n
SIM_VIOLATIONS = python3 tools/timing_violations.py $(1) $(2) $(3) $(4)

# Annotation summary of a timed run's log $(1), one line a SDF file and scope
SIM_SDF_SUMMARY = { grep -h '^\[sdf\]' $(1) | cut -d';' -f1-4 || true; }
