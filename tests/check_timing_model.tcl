# Timing model of the routed top against the top itself, port by port

source [file join [file dirname [info script]] check_common.tcl]

# Largest difference allowed between routed and model slack, in ns. The
# model leaves out three things. Its arcs are tables over input slew and
# output load, read here between their index points. Its inputs are driven by
# the SDC's sg13g2_buf_4 into one lumped pin capacitance (up to 98 fF on the
# scan inputs) instead of the port net's RC. The port nets' wire delay is
# folded into its arcs at the slew and load of the characterization. Each
# moves a port path by a few picoseconds, and timed on the parasitics that
# the model was written from, the routed top and the model agree within
# 10 ps on all but a few clk and pclk port paths. The worst are the scan
# inputs, whose port nets carry about 0.11 pF of wire to the first hold
# buffer. 25 ps leaves room for that and still catches a table that is stale
# or misread by far less than a gate.
set tolerance 0.025

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [env_or CORNER slow]
set view [env_or TIMING_VIEW routed]
set kind [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $kind]

proc corner_libraries {corner} {
  global sram_masters
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_liberty [view_file lib sg13g2_stdcell_$cell_suffix.lib]
  foreach master $sram_masters {
    read_liberty [view_file lib ${master}_$suffix.lib]
  }
}

# Both views read the same SDC in func mode. The port budgets count from the
# clock edge at the port in both, because the model has no register for the
# SDC's mean-arrival reference to pick, so the clock tree is not marked as
# built. The slacks are therefore not sign-off's port slacks.
proc read_top_sdc {} {
  global root_dir
  set ::env(DQM_MODE) func
  record_latency_bounds {
    read_sdc [require_file $root_dir/constraints/dqm_top.sdc]
  }
  set_propagated_clock [all_clocks]
}

# A timing model cannot hold a set_max_delay -ignore_clock_latency, so the
# model's arcs for a path under such a bound carry the clock latency that the
# bound leaves out (about 4 ns on the tck captures of the pins). The SDC's
# path delays are recorded while it is read, and every path that the timer
# reports as bounded by a path delay is matched against them by its start
# and end, taking the match of the highest SDC priority.
proc record_latency_bounds {body} {
  set ::path_delays {}
  foreach command {set_max_delay set_min_delay} {
    rename ::$command ::bound_$command
    proc ::$command args [string map [list @COMMAND@ $command] {
      record_latency_bound @COMMAND@ $args
      ::bound_@COMMAND@ {*}$args
    }]
  }
  set status [catch {uplevel 1 $body} message]
  foreach command {set_max_delay set_min_delay} {
    rename ::$command {}
    rename ::bound_$command ::$command
  }
  if {$status} {
    return -code error $message
  }
}

proc record_latency_bound {command arguments} {
  set text "$command $arguments"
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame cmd] && [regexp "^$command\\s" [dict get $frame cmd]]} {
      set text [dict get $frame cmd]
      break
    }
  }
  set bound [dict create kind [dict get {set_max_delay max set_min_delay min} $command] text $text \
    ignores_latency [expr {"-ignore_clock_latency" in $arguments}] priority 0 from {} to {}]
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set argument [lindex $arguments $at]
    switch -- $argument {
      -from - -rise_from - -fall_from { set side from }
      -to - -rise_to - -fall_to { set side to }
      -through - -rise_through - -fall_through {
        error "cannot match the paths of '$text', which has $argument"
      }
      default { continue }
    }
    incr at
    foreach object [lindex $arguments $at] {
      if {![regexp {_p_(Clock|Port|Pin|Instance)$} $object -> type]} {
        error "cannot resolve '$object' in '$text'"
      }
      set name [expr {$type eq "Clock" ? [get_property $object name] : [get_full_name $object]}]
      dict lappend bound $side [list $type $name]

      # SDC priority: a pin, port or instance ahead of a clock, -from ahead of -to
      set weight [dict get {from {Clock 8 Port 64 Pin 64 Instance 64} to {Clock 4 Port 32 Pin 32 Instance 32}} $side $type]
      dict set bound priority [expr {[dict get $bound priority] | $weight}]
    }
  }
  lappend ::path_delays $bound
}

# Text of the latency bound that a path lies under, or "" where it lies
# under none
proc path_latency_bound {path kind} {
  if {![$path is_path_delay]} {
    return ""
  }
  set ends {}
  foreach side {from to} point {startpoint endpoint} {
    set pin [get_property $path $point]
    set clock [get_property $path ${point}_clock]
    set instance ""
    catch {set instance [get_full_name [get_cells -quiet -of_objects $pin]]}
    dict set ends $side [dict create \
      Clock [expr {$clock eq "" ? "" : [get_property $clock name]}] \
      Port [get_full_name $pin] Pin [get_full_name $pin] Instance $instance]
  }
  set chosen {}
  foreach bound $::path_delays {
    if {[dict get $bound kind] ne $kind} {
      continue
    }
    if {$chosen ne "" && [dict get $bound priority] <= [dict get $chosen priority]} {
      continue
    }
    set matches 1
    foreach side {from to} {
      set objects [dict get $bound $side]
      if {[llength $objects] == 0} {
        continue
      }
      set found 0
      foreach object $objects {
        lassign $object type name
        if {[dict get $ends $side $type] eq $name} {
          set found 1
          break
        }
      }
      set matches [expr {$matches && $found}]
    }
    if {$matches} {
      set chosen $bound
    }
  }
  if {$chosen eq ""} {
    error "the path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]\
      is bounded by a path delay that matches none of the SDC's"
  }
  if {![dict get $chosen ignores_latency]} {
    return ""
  }
  return [dict get $chosen text]
}

# Worst slack of every port path, by port and the clock at its end, over
# the paths that lie under no latency bound. A pair whose every path lies
# under one is returned apart, with that bound. Clock sources are left out,
# since their paths are the clock's own.
proc port_slacks {kind} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  set slacks [dict create]
  set bounded [dict create]
  foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_sources} {
        continue
      }
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $side $port -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 10]
      foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          error "cannot read the slack of a path at $name: '$slack'"
        }
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
        set key [list $name $clock_name]
        set bound [path_latency_bound $path $kind]
        if {$bound eq ""} {
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        } elseif {![dict exists $bounded $key] || $slack < [lindex [dict get $bounded $key] 0]} {
          dict set bounded $key [list $slack $bound]
        }
      }
    }
  }
  foreach key [dict keys $slacks] {
    dict unset bounded $key
  }
  return [list $slacks $bounded]
}

# One model instance, every pin wired to a wrapper port of the same name
proc write_wrapper {library cell path} {
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins $library/$cell/*] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      set name $base
    } else {
      set index -1
    }
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
    dict set directions $name $direction
  }
  if {[dict size $widths] == 0} {
    error "no pins in $library/$cell"
  }

  set file [open $path w]
  puts $file "// Generated by tests/check_timing_model.tcl: one $cell from its timing model"
  puts $file "module ${cell}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  puts $file "  $cell u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

# The top's SDC read around the wrapper. Its case values and exceptions on
# the top's internal pins and registers are already inside the model's arcs,
# and with their objects missing an exception would lose its -from or -to and
# widen, so such commands are left out and counted. all_registers would
# return the model instance itself, which is no register of the top, so it
# returns nothing while the SDC is read.
proc model_sdc {sdc} {
  set ::model_sdc_skipped 0
  rename ::all_registers ::model_sdc_all_registers
  proc ::all_registers args { return {} }
  set commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path}
  foreach command $commands {
    rename ::$command ::model_sdc_$command
    proc ::$command args [string map [list @COMMAND@ $command] {
      if {[model_sdc_empty @COMMAND@ $args]} {
        incr ::model_sdc_skipped
        return
      }
      ::model_sdc_@COMMAND@ {*}$args
    }]
  }
  set status [catch {read_sdc $sdc} message]
  rename ::all_registers {}
  rename ::model_sdc_all_registers ::all_registers
  foreach command $commands {
    rename ::$command {}
    rename ::model_sdc_$command ::$command
  }
  if {$status} {
    error "the SDC does not read around the model: $message"
  }
  return $::model_sdc_skipped
}

proc model_sdc_empty {command arguments} {
  if {$command eq "set_case_analysis"} {
    return [expr {[llength [lindex $arguments end]] == 0}]
  }
  foreach option {-from -to -through -rise_from -fall_from -rise_to -fall_to} {
    set at [lsearch -exact $arguments $option]
    if {$at >= 0 && [llength [lindex $arguments $at+1]] == 0} {
      return 1
    }
  }
  return 0
}

# One line a pair: port, clock and slack, and for a pair under a latency
# bound the bound's command as a fourth field
proc save_slacks {slacks bounded path} {
  set file [open $path.part w]
  dict for {key slack} $slacks {
    puts $file [format "%s %s %.4f" {*}$key $slack]
  }
  dict for {key entry} $bounded {
    lassign $entry slack bound
    puts $file [list {*}$key [format %.4f $slack] $bound]
  }
  close $file
  file rename -force $path.part $path
}

proc load_slacks {path} {
  set file [open [require_file $path]]
  set slacks [dict create]
  set bounded [dict create]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} fields] || $fields ni {3 4} || ![string is double -strict [lindex $line 2]]} {
      close $file
      error "cannot parse '$line' in $path"
    }
    if {$fields == 3} {
      dict set slacks [lrange $line 0 1] [lindex $line 2]
    } else {
      dict set bounded [lrange $line 0 1] [lrange $line 2 3]
    }
  }
  close $file
  return [list $slacks $bounded]
}

run_check check_timing_model {
  set slack_file [file normalize [env_or SLACK_FILE $build_dir/checks_timing/timing_model_routed_$corner.txt]]

  if {$view eq "routed"} {
    corner_libraries $corner
    read_liberty [require_file $build_dir/dqm_port/dqm_port_$corner.lib]
    read_db [require_file $build_dir/dqm_top/eco.odb]
    read_spef [require_file $build_dir/dqm_top/final_$corner.spef]
    read_top_sdc
    lassign [port_slacks $kind] slacks bounded
    if {[dict size $slacks] == 0} {
      error "no $check_name path at a port of the routed top ($corner)"
    }
    save_slacks $slacks $bounded $slack_file
    puts [format "SLACKS %s: %d port and clock pairs of the routed top and %d under a latency bound, %s %s" \
      $slack_file [dict size $slacks] [dict size $bounded] $check_name $corner]
    exit 0
  }

  # Model in a wrapper
  set model_lib [file normalize [env_or MODEL_LIB $build_dir/handoff/dqm_top/dqm_top_$corner.lib]]
  lassign [load_slacks $slack_file] routed routed_bounded
  if {[dict size $routed] == 0} {
    error "no routed port path in $slack_file"
  }
  corner_libraries $corner
  read_liberty [require_file $model_lib]
  set library {}
  foreach candidate [get_libs *] {
    if {[llength [get_lib_cells -quiet [get_name $candidate]/dqm_top]] > 0} {
      set library [get_name $candidate]
    }
  }
  if {$library eq ""} {
    error "no dqm_top cell in $model_lib"
  }
  set wrapper [file dirname $slack_file]/dqm_top_wrapper_[pid].v
  write_wrapper $library dqm_top $wrapper
  read_verilog $wrapper
  file delete $wrapper
  link_design dqm_top_wrapper

  set ::env(DQM_MODE) func
  record_latency_bounds {
    set skipped [model_sdc [require_file $root_dir/constraints/dqm_top.sdc]]
  }
  set_propagated_clock [all_clocks]
  figure [format "model %s: %d SDC commands on the top's internal objects left out" [file tail $model_lib] $skipped]

  set model [lindex [port_slacks $kind] 0]
  if {[dict size $model] == 0} {
    error "no $check_name path at a port of the model ($corner)"
  }

  # Pairs that the routed top has under a latency bound only
  dict for {key entry} $routed_bounded {
    puts [format "NOT COMPARED %s (%s): %s" {*}$key [lindex $entry 1]]
  }
  figure [format "not compared %s %s: %d port and clock pairs whose every path lies under a set_max_delay or set_min_delay -ignore_clock_latency" \
    $check_name $corner [dict size $routed_bounded]]

  # Table
  set failures {}
  set largest 0.0
  set largest_key {}
  figure [format "%-20s %-10s %10s %10s %10s" port clock routed model difference]
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $routed] [dict keys $model]]]] {
    lassign $key port clock
    if {[dict exists $routed_bounded $key]} {
      continue
    }
    if {![dict exists $model $key]} {
      figure [format "%-20s %-10s %10.3f %10s %10s" $port $clock [dict get $routed $key] - -]
      lappend failures "$port ($clock): $check_name path in the routed top only"
      continue
    }
    if {![dict exists $routed $key]} {
      figure [format "%-20s %-10s %10s %10.3f %10s" $port $clock - [dict get $model $key] -]
      lappend failures "$port ($clock): $check_name path in the model only"
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $routed $key]}]
    figure [format "%-20s %-10s %10.3f %10.3f %10.3f" $port $clock [dict get $routed $key] [dict get $model $key] $difference]
    if {abs($difference) > abs($largest) || $largest_key eq ""} {
      set largest $difference
      set largest_key $key
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s (%s): model %+.3f ns from routed" $port $clock $difference]
    }
  }

  figure [format "%s %s: %d port and clock pairs, largest difference %+.3f ns at %s (%s), tolerance %.3f ns" \
    $check_name $corner [dict size $routed] $largest {*}$largest_key $tolerance]
  if {[llength $failures] == 0} {
    finish check_timing_model {}
  }
  foreach failure $failures {
    puts "FAILING $failure"
  }
  finish check_timing_model [list [format "%d port and clock pairs beyond %.3f ns or in one view only (%s %s)" \
    [llength $failures] $tolerance $check_name $corner]]
}
