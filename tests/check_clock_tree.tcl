# Core clock insertion and skew over every flop, and clock-pin slew, flat

source [file join [file dirname [info script]] check_common.tcl]

# Clock slew limits that the constraints set (set_max_transition -clock_path)
proc clock_slew_limits {} {
  global root_dir
  set limits {}
  foreach path [glob $root_dir/constraints/*.sdc] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
        continue
      }
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
        error "cannot read the limit of '[string trim $line]' in [file tail $path]"
      }
      lappend limits [list [file tail $path] $value]
    }
  }
  return $limits
}

set mode [expr {[info exists ::env(DQM_MODE)] ? $::env(DQM_MODE) : "func"}]

run_check clock_tree {
  set max_insertion 5.1
  set max_skew 0.7
  set failures {}

  set limits [clock_slew_limits]
  if {[llength $limits] == 0} {
    figure "constraints: no set_max_transition -clock_path in constraints/*.sdc, so clock-pin slew has no limit of its own"
  } else {
    foreach limit $limits {
      figure "constraints: clock slew limit [lindex $limit 1] ns in [lindex $limit 0]"
    }
  }

  load_flat $mode

  # Insertion and skew of the core clock, in func only. Insertion is the
  # late arrival, derate included. Skew is taken between the midpoints of
  # early and late arrival, so the 5% derate does not count twice.
  if {$mode eq "func"} {
    set pins [clock_flop_pins clk]
    set counts [lrepeat 5 0]
    foreach pin $pins {
      set group [group_of [get_full_name $pin]]
      lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    figure "clk flops: [llength $pins] (top [lindex $counts 0], partitions [lrange $counts 1 end])"
    if {[lindex $counts 0] == 0 || 0 in [lrange $counts 1 end]} {
      error "a level has no clk flops"
    }
    foreach corner $corners {
      set latest {}
      set earliest {}
      set insertion 0.0
      foreach pin $pins {
        lassign [clock_arrival $pin clk $corner] early late
        set insertion [expr {max($insertion, $late)}]
        set middle [expr {($early + $late) / 2.0}]
        if {$latest eq "" || $middle > [lindex $latest 0]} {
          set latest [list $middle [get_full_name $pin]]
        }
        if {$earliest eq "" || $middle < [lindex $earliest 0]} {
          set earliest [list $middle [get_full_name $pin]]
        }
      }
      set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      figure [format "clk %s: insertion %.3f ns late, %.3f to %.3f ns mid, skew %.3f ns (latest %s, earliest %s)" \
        $corner $insertion [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
      if {$insertion > $max_insertion} {
        lappend failures [format "insertion %.3f ns at %s over %.1f" $insertion $corner $max_insertion]
      }
      if {$skew > $max_skew} {
        lappend failures [format "skew %.3f ns at %s over %.1f" $skew $corner $max_skew]
      }
    }
  }

  # Slew at every pin of the clock network: buffers, gates, muxes and clock pins
  set tree_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]] > 0} {
      lappend tree_pins $pin
    }
  }
  if {[llength $tree_pins] == 0} {
    error "no pin of a clock network in $mode"
  }
  foreach corner $corners {
    set worst {0 none}
    foreach pin $tree_pins {
      set slew [pin_slew $pin $corner]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    figure [format "clock-pin slew %s %s: worst %.3f ns over %d pins (%s)" $mode $corner \
      [lindex $worst 0] [llength $tree_pins] [lindex $worst 1]]
    foreach limit $limits {
      if {[lindex $worst 0] > [lindex $limit 1]} {
        lappend failures [format "clock slew %.3f ns in %s at %s over %s" [lindex $worst 0] $mode $corner [lindex $limit 1]]
      }
    }
  }

  finish clock_tree $failures
}
