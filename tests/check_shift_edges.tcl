# Shift group edges at their flops, and hold across group crossings

source [file join [file dirname [info script]] check_common.tcl]

run_check shift_edges {
  set turn 10.0
  set round 50.0
  set min_gap 1.5
  set groups {0 1 2 3 4}
  set failures {}

  load_flat shift

  # Flops of each group
  set members [dict create]
  foreach pin [clock_flop_pins test_clk] {
    dict lappend members [group_of [get_full_name $pin]] $pin
  }
  foreach group $groups {
    if {![dict exists $members $group]} {
      error "group $group has no test_clk flop"
    }
  }

  foreach corner $corners {
    # Edge of each group: its turn plus the insertion over its flops
    foreach group $groups {
      set first {}
      set last {}
      foreach pin [dict get $members $group] {
        lassign [clock_arrival $pin test_clk $corner] early late
        if {$first eq "" || $early < $first} {
          set first $early
        }
        if {$last eq "" || $late > $last} {
          set last $late
        }
      }
      set edge($group) [list [expr {$group * $turn + $first}] [expr {$group * $turn + $last}]]
      figure [format "shift %s group %d: %d flops, insertion %.3f to %.3f ns, edge %.3f to %.3f ns" \
        $corner $group [llength [dict get $members $group]] $first $last {*}$edge($group)]
    }

    # Every pair of groups, both ways round, including the wrap into the next round
    foreach before $groups {
      foreach after $groups {
        if {$after == $before} {
          continue
        }
        set offset [expr {$after > $before ? 0.0 : $round}]
        set gap [expr {[lindex $edge($after) 0] + $offset - [lindex $edge($before) 1]}]
        if {$after == ($before + 1) % 5} {
          figure [format "shift %s gap group %d to %d: %.3f ns" $corner $before $after $gap]
        }
        if {$gap < $min_gap} {
          lappend failures [format "gap %d to %d %.3f ns at %s" $before $after $gap $corner]
        }
      }
    }
  }

  # Hold across group crossings. The SDC times shift as if every group took
  # the same edge. The capture group's edge that could take the new value
  # comes in its turn before the launch, so the real margin is that slack plus
  # the turns between the two groups.
  set crossings 0
  foreach launch $groups {
    set launch_cells [get_cells -of_objects [dict get $members $launch]]
    foreach capture $groups {
      if {$capture == $launch} {
        continue
      }
      set capture_cells [get_cells -of_objects [dict get $members $capture]]
      set stagger [expr {(($launch - $capture + 5) % 5) * $turn}]
      foreach corner $corners {
        set paths [find_timing_paths -path_delay min -scene $corner -from $launch_cells -to $capture_cells \
          -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          continue
        }
        set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        incr crossings [llength $paths]
        figure [format "crossing %d to %d %s: %d endpoints, same-edge hold %.3f ns, with stagger %.3f ns" \
          $launch $capture $corner [llength $paths] $worst [expr {$worst + $stagger}]]
        if {$worst + $stagger < 0} {
          lappend failures [format "hold %d to %d %.3f ns at %s" $launch $capture [expr {$worst + $stagger}] $corner]
        }
      }
    }
  }
  figure "crossing endpoints over both corners: $crossings"

  finish shift_edges $failures
}
