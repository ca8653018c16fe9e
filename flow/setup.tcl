# Netlist and constraints into a database

source [file join [file dirname [info script]] common.tcl]

load_lefs
load_liberty
read_verilog [env_or SYNTH_NETLIST $build/synth.v]
link_design $level
read_sdc $sdc_file

check_setup
report_design_area
save_stage setup
