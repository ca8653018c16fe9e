# Setup and hold of both levels timed flat, partitions as their netlists

source [file join [file dirname [info script]] check_common.tcl]

run_check flat_timing {
  load_flat func
  set failures {}

  foreach {kind corner} {max slow min slow min fast} {
    set name [dict get {max setup min hold} $kind]
    set paths [find_timing_paths -path_delay $kind -scene $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $name path at $corner"
    }
    set worst [worst_slack -$kind -corner $corner]
    set total [total_negative_slack -$kind -corner $corner]
    set violators [llength [find_timing_paths -path_delay $kind -scene $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    figure [format "%s %s: worst slack %.3f ns, total negative %.3f ns, %d endpoints below 0" \
      $name $corner $worst $total $violators]

    # Register to register alone, apart from the port budgets
    set internal [find_timing_paths -path_delay $kind -scene $corner -group_path_count 1 \
      -from [all_registers] -to [all_registers -data_pins]]
    figure [format "%s %s register to register: worst slack %.3f ns" $name $corner \
      [tcl::mathfunc::min {*}[lmap path $internal { get_property $path slack }]]]
    if {$worst < 0} {
      report_checks -path_delay $kind -corner $corner -group_path_count 5 -fields {slew cap fanout}
      lappend failures [format "%s at %s %.3f ns" $name $corner $worst]
    }
  }

  finish flat_timing $failures
}
