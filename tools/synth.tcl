# Synthesis of one level at the slow corner, run by tools/tools.mk
#
# Environment: LEVEL (dqm_port or dqm_top), SYNTH_OUT (output folder),
# RTL_FILES, THREADS, HEAD_DEPTH (empty for the RTL's default) and PDK_ROOT.

set level $::env(LEVEL)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first because they set the time unit. Cells for
# layout only (fill, decap, antenna, delay, scan, probe and the clock gates)
# are barred, as are three-state drivers and latches, which the RTL never
# asks for. Instantiated clock gates and muxes stay as written.
set barred {
  sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
  sg13g2_dfrbp_2
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_types {256x32 256x48 256x64}
foreach type $sram_types {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${type}_c2_bm_bist_$corner.lib
}
set_dont_use -quiet $barred

# Wires of the process, in place of the Liberty's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach type $sram_types {
  read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${type}_c2_bm_bist.lef
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, so that equivalence and the
# register-by-register RTL check can pair them
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set defines {}
if {[info exists ::env(HEAD_DEPTH)] && $::env(HEAD_DEPTH) ne ""} {
  lappend defines -define DQM_HEAD_DEPTH=$::env(HEAD_DEPTH)
}
set boxes {}
if {$level eq "dqm_top"} {
  # The partition is hardened on its own: the top sees its ports only
  lappend boxes -blackbox dqm_port
}
read_rtl -top $level {*}$defines {*}$boxes {*}$::env(RTL_FILES)

# Constraints of the functional mode
set ::env(DQM_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Equivalence inputs lie one folder below the job, as the checker wants
set equiv $out/equiv
file delete -force $equiv
file mkdir $equiv/in
write_reference -findings $equiv/in/ref.found $equiv/in/ref.v

synthesize -stages $equiv/in/stages
write_hints $equiv/in/hints

# Reports
report_results > $out/results.rpt
report_wns -max > $out/wns.rpt
report_tns -max >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_checks -path_count 20 -format full > $out/paths.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt

write_netlist $out/synth.v
file copy -force $out/synth.v $equiv/in/synth.v

# Equivalence job
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach type $sram_types {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${type}_c2_bm_bist_$corner.lib
}
set clocks [expr {$level eq "dqm_top" ? {clk pclk tck test_clk} : {clk}}]
set job [open $equiv/job.yaml w]
puts $job "# Written by tools/synth.tcl"
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/synth.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "hints: \['in/hints'\]"
puts $job "budget_wall_s: 3600"
close $job
