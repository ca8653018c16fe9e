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

# Verdict of a routed stage
# The stage fails on router violations, or on negative setup at slow or hold
# at fast in the mode loaded last, unless signoff/pending lists that miss as
# LEVEL_STAGE_drc, LEVEL_STAGE_setup or LEVEL_STAGE_hold. It runs after the
# database is saved, so that a failed stage can still be read.
proc routed_stage_verdict {stage drc_report} {
  global level root_dir
  if {![file exists $drc_report]} {
    puts "$stage: FAIL: the router wrote no report ($drc_report)"
    exit 1
  }
  set listed {}
  set pending [open $root_dir/signoff/pending]
  foreach line [split [read $pending] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending

  set violations [count_violations $drc_report]
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set misses {}
  if {$violations > 0} {
    lappend misses drc "$violations router violations"
  }
  if {$setup < 0} {
    lappend misses setup [format "setup WNS %.3f ns at slow" $setup]
  }
  if {$hold < 0} {
    lappend misses hold [format "hold WNS %.3f ns at fast" $hold]
  }
  set failed 0
  foreach {kind text} $misses {
    set key ${level}_${stage}_$kind
    if {$key in $listed} {
      puts "$stage: $text, listed in signoff/pending as $key"
    } else {
      puts "$stage: FAIL: $text"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
  puts [format "$stage: no router violations, setup %.3f ns at slow, hold %.3f ns at fast" $setup $hold]
}
