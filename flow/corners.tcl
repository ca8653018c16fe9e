# Slow and fast corners in one session, for the stages that repair hold

proc load_corners {} {
  global sram_masters uses_partition port_views
  define_corners slow fast
  foreach corner {slow fast} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    read_liberty -corner $corner [view_file lib sg13g2_stdcell_$cell_suffix.lib]
    foreach master $sram_masters {
      read_liberty -corner $corner [view_file lib ${master}_$suffix.lib]
    }
    if {$uses_partition} {
      read_liberty -corner $corner [dict get $port_views $corner]
    }
  }
}

proc load_stage_corners {stage} {
  global build sdc_file platform
  load_corners
  read_db [env_or IN_ODB $build/$stage.odb]
  read_flow_sdc
  source $platform/setRC.tcl
}

# Worst setup at slow and worst hold at fast, as one line for the runs table
proc report_stage_summary {stage} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow)" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts [format "%s: hold worst %.3f ns (fast), %.3f ns (slow)" $stage \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
  report_design_area
}

# Markers left in a router report
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
