# Netlist and constraints into a database

source [file join [file dirname [info script]] common.tcl]

load_lefs
load_liberty
read_verilog [env_or SYNTH_NETLIST $build/synth.v]
link_design $level

# Register names
# Synthesis ends each register's name with a tag such as $_DFF_PN0_. The
# parasitics writer escapes the dollar and the timer then fails to match
# those instances, so each register takes its plain name, as its output
# wire has it.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set tag [string first {$} $name]
  if {$tag < 0} {
    continue
  }
  set plain [string range $name 0 [expr {$tag - 1}]]
  if {$plain eq "" || [$block findInst $plain] ne "NULL"} {
    continue
  }
  $inst rename $plain
  incr renamed
}
puts "setup: $renamed registers renamed without their synthesis tag"

read_sdc $sdc_file

check_setup
report_design_area
save_stage setup
