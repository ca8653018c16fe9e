# One hand-off SDC (SDC_FILE) of a level (LEVEL), read alone on the routed
# database with DQM_MODE unset, must give its own mode's clocks

source [file join [file dirname [info script]] check_common.tcl]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

run_check check_handoff_sdc {
  # The file alone must set the mode
  unset -nocomplain ::env(DQM_MODE) DQM_MODE

  set expected [dict get {
    dqm_port {func {clk 6.4} bist {clk 6.4} capture {clk 10.0} shift {clk 10.0}}
    dqm_top {
      func {clk 6.4 pclk 20.0 tck 100.0} bist {clk 6.4 pclk 20.0 tck 100.0}
      capture {tck 100.0 test_clk 10.0} shift {tck 100.0 test_clk 10.0}
    }
  } $level $mode]

  read_liberty [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach master $sram_masters {
    read_liberty [view_file lib ${master}_slow_1p08V_125C.lib]
  }
  if {$level eq "dqm_top"} {
    read_liberty [require_file $build_dir/dqm_port/dqm_port_slow.lib]
  }
  read_db [require_file $build_dir/$level/eco.odb]
  read_sdc [require_file $::env(SDC_FILE)]

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [format %.1f [get_property $clock period]]]
  }
  set clocks [concat {*}[lsort -index 0 $clocks]]
  figure "$level $mode: clocks $clocks"
  set failures {}
  if {$clocks ne $expected} {
    lappend failures "$level $mode: clocks $clocks, expected $expected"
  }
  finish check_handoff_sdc $failures
}
