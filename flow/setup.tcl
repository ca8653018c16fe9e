# Netlist and constraints into a database

source [file join [file dirname [info script]] common.tcl]

load_lefs
load_liberty
read_verilog [env_or SYNTH_NETLIST $build/synth.v]
link_design $level

# Register names
# Synthesis ends each register's name with a tag such as $_DFF_PN0_, and a
# register of a bus keeps the bit in brackets. Sign-off's extraction writes
# both escaped, and its timer then fails to find those instances, so their
# nets go without parasitics. A plain name of the register's own output
# would clash with that net in netlist readers. Each register therefore
# becomes NAME_BIT_reg: the tag and the escapes dropped, brackets to
# underscores, and the suffix _reg.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set tag [string first {$} $name]
  if {$tag < 0} {
    continue
  }
  set plain [string map {\\ {} [ _ ] _} [string range $name 0 [expr {$tag - 1}]]]_reg
  if {$plain eq "_reg" || [$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
    puts "setup: $name keeps its name"
    continue
  }
  $inst rename $plain
  incr renamed
}
puts "setup: $renamed registers renamed to NAME_BIT_reg"

read_flow_sdc

check_setup
report_design_area
save_stage setup
