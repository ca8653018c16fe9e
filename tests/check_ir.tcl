# Static IR drop of a routed level (LEVEL) against its share of the 2% per rail
#
# The specification (plan, Taps and IR shares): the chip grid taps each rail five
# times on the block's centerline, at the centre of the west region and of
# each partition, on the TopMetal1 strap of the rail nearest that point. A
# partition's own run is fed only at its tap and the top's only at the five
# taps. dqm_port may drop 1.2% (14.4 mV at 1.2 V) and dqm_top 0.8% (9.6 mV),
# at 1.25 times the larger of the full-load and the shift power.
#
# The analysis runs in both modes at the typical corner (1.20 V):
#   func   the bench's workload run on the routed netlists (workload.vcd)
#   shift  the chain simulation's window of the shift (shift.vcd)
# Every activity, the clocks' too, comes from the dump: no SDC is read, so
# the gated shift clock counts at its real rate of one edge per round. Each
# mode is solved at 1.25 times the larger power of the two: every cell takes
# its own power in that mode times one scale per mode. The partition is
# analysed with the activity of its busiest copy in each mode.
#
# The taps are found in dqm_top's database: the planned points from the
# outline and the partitions' places, the straps nearest them from the top's
# and the partition's TopMetal1 shapes. The top's run therefore reads the top,
# and the partition's run reads the top first and then the partition.
#
# Environment: LEVEL (dqm_port or dqm_top), BUILD, THREADS, and for tries
# IR_SHARE_PCT (the level's share in % of 1.2 V), IR_WORKLOAD_VCD and
# IR_SHIFT_VCD (other dumps), IR_X_LIMIT (% of the window's value changes
# that may be unknown, default 1) and IR_UNANNOTATED_LIMIT (% of the pins
# that the dump may miss, default 5).

source [file join [file dirname [info script]] check_common.tcl]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Vertical TopMetal1 shapes as {xMin xMax yMin yMax} in the block's units
proc strap_extents {shapes} {
  set extents {}
  foreach shape $shapes {
    lassign $shape layer llx lly urx ury
    if {$layer eq "TopMetal1" && $ury - $lly > $urx - $llx} {
      lappend extents [list $llx $urx $lly $ury]
    }
  }
  return $extents
}

# Strap nearest to x among those that cross y, as {centre width}
proc nearest_strap {extents x y what} {
  set best {}
  foreach extent $extents {
    lassign $extent llx urx lly ury
    if {$lly > $y || $ury < $y} {
      continue
    }
    set centre [expr {($llx + $urx) / 2}]
    if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
      set best [list $centre [expr {$urx - $llx}]]
    }
  }
  if {$best eq ""} {
    error "no TopMetal1 strap of $what crosses the centerline"
  }
  return $best
}

# Taps from dqm_top's database. Returns a dict: per net, the top's taps as a
# list of {x y size} in microns and the partition's one tap in its own
# coordinates, and whether each top tap lies on the top's own metal.
proc find_taps {} {
  global build_dir
  read_db [require_file $build_dir/dqm_top/eco.odb]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set tap_y [expr {([$die yMin] + [$die yMax]) / 2}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dqm_port"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
  if {[llength $partitions] != 4} {
    error "dqm_top places [llength $partitions] partitions, not 4"
  }
  # The west region ends one channel short of the first partition
  set first [[lindex $partitions 0] getBBox]
  set channel [expr {[[[lindex $partitions 1] getBBox] xMin] - [$first xMax]}]
  set west_centre [expr {([$core xMin] + [$first xMin] - $channel) / 2}]
  figure [format "dqm_top: centerline y %.2f um, west region %.2f to %.2f um (centre %.2f), channel %.2f um" \
    [microns $tap_y] [microns [$core xMin]] [microns [expr {[$first xMin] - $channel}]] [microns $west_centre] [microns $channel]]

  set taps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set own {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend own [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set own_straps [strap_extents $own]
    set pins {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    lassign [nearest_strap $own_straps $west_centre $tap_y "$net_name in the west region"] x size
    set points [list [list west $x $size]]
    set local {}
    foreach inst $partitions {
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is not in R0"
      }
      lassign [$inst getLocation] origin_x origin_y
      set shapes {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
      lassign [nearest_strap [strap_extents $shapes] $centre [expr {$tap_y - $origin_y}] "$net_name in [$inst getName]"] x size
      lappend points [list [$inst getName] [expr {$origin_x + $x}] $size]
      set this [list $x [expr {$tap_y - $origin_y}] $size]
      if {$local eq ""} {
        set local $this
      } elseif {$local ne $this} {
        error "the partitions' $net_name taps are not at the same point of their grids"
      }
    }

    set top_taps {}
    set joined {}
    foreach point $points {
      lassign $point name x size
      set pinned 0
      foreach pin $pins {
        lassign $pin llx lly urx ury
        if {$llx <= $x && $x <= $urx && $lly <= $tap_y && $tap_y <= $ury} {
          set pinned 1
        }
      }
      if {!$pinned} {
        error "dqm_top has no $net_name pin at the tap over $name ([format %.2f [microns $x]], [format %.2f [microns $tap_y]] um)"
      }
      set on_own 0
      foreach extent $own_straps {
        lassign $extent llx urx lly ury
        if {$llx <= $x && $x <= $urx && $lly <= $tap_y && $tap_y <= $ury} {
          set on_own 1
        }
      }
      lappend joined $on_own
      lappend top_taps [list [microns $x] [microns $tap_y] [microns $size]]
    }
    figure [format "%s taps (um): %s; in the partition's own grid x %.2f y %.2f" $net_name \
      [join [lmap point $points tap $top_taps { format "%s %.2f" [lindex $point 0] [lindex $tap 0] }] ", "] \
      [microns [lindex $local 0]] [microns [lindex $local 1]]]
    dict set taps $net_name top $top_taps
    dict set taps $net_name joined $joined
    dict set taps $net_name port [list [microns [lindex $local 0]] [microns [lindex $local 1]] [microns [lindex $local 2]]]
  }
  ord::clear
  return $taps
}

# Window of a dump: its first time, the time of $dumpoff (else the last), the
# number of value changes in the window after the first values, and how many
# of them are unknown
proc vcd_window {path} {
  set program {
    /^\$enddefinitions/ { body = 1; next }
    !body { next }
    /^#/ { t = substr($1, 2); if (first == "") first = t; else if (!off) changes_on = 1; last = t; next }
    /^\$dumpoff/ { off = 1; end = last; exit }
    !changes_on || off { next }
    /^[01]/ { known++; next }
    /^[xXzZ]/ { unknown++; next }
    /^b/ { if ($1 ~ /[xXzZ]/) unknown++; else known++; next }
    END { if (end == "") end = last; print first + 0, end + 0, known + 0, unknown + 0 }
  }
  lassign [exec awk $program [require_file $path]] first end known unknown
  if {$end <= $first} {
    error "$path holds no window"
  }
  return [list $first $end $known $unknown]
}

# Supply voltage of the level's cells, with the place of the worst
proc worst_voltage {csv net_name} {
  set file [open $csv]
  gets $file
  set worst {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$worst eq "" || ($net_name eq "VDD" ? $voltage < [lindex $worst 0] : $voltage > [lindex $worst 0])} {
      set worst [list $voltage $inst $x $y]
    }
  }
  close $file
  if {$worst eq ""} {
    error "$csv lists no cell"
  }
  return $worst
}

# Each mode's activity from its own dump alone
proc clear_activity {} {
  unset_power_activity -pins [get_pins -hierarchical *]
  unset_power_activity -input_ports [all_inputs]
}

# Share of the pins that the dump gives no activity, in %
proc unannotated_share {what} {
  with_output_to_variable text { report_activity_annotation }
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set missing [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
  if {$total == 0} {
    error "$what: no pin activity counted"
  }
  set share [expr {100.0 * $missing / $total}]
  figure [format "%s: %d of %d pins have an activity from the dump, %.2f%% none" $what [expr {$total - $missing}] $total $share]
  return $share
}

# Activity of one mode from its own dump alone
proc read_activity {path scope copy first end} {
  clear_activity
  read_vcd -nets -scope [string trimright $scope/$copy /] -begin_time $first -end_time [expr {$end - 1}] $path
}

# Power of the level's own cells, the partitions' left out
proc own_power {partitions} {
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]
  foreach partition $partitions {
    set power [expr {$power - [lindex [sta::instance_power [sta::find_instance $partition] [sta::cmd_scene]] 3]}]
  }
  return $power
}

run_check ir_$level {
  if {$level ni {dqm_port dqm_top}} {
    error "LEVEL must be dqm_port or dqm_top"
  }
  set supply 1.2
  set margin 1.25
  set share_pct [env_value IR_SHARE_PCT [dict get {dqm_port 1.2 dqm_top 0.8} $level]]
  set share_mv [expr {$share_pct / 100.0 * $supply * 1000}]
  set x_limit [env_value IR_X_LIMIT 1.0]
  set unannotated_limit [env_value IR_UNANNOTATED_LIMIT 5.0]
  set out_dir $build_dir/checks_ir
  file mkdir $out_dir
  set failures {}

  # Dumps and the DUT's scope in each
  set modes [dict create \
    func  [list [env_value IR_WORKLOAD_VCD $build_dir/checks_sim/workload.vcd] ir_workload_vcd/bench/dut] \
    shift [list [env_value IR_SHIFT_VCD $build_dir/checks_sim/shift.vcd] scan_shift_tb/u_dut]]
  dict for {mode entry} $modes {
    lassign $entry path scope
    lassign [vcd_window $path] first end known unknown
    set share [expr {100.0 * $unknown / max(1, $known + $unknown)}]
    figure [format "%s %s: %s, window %.3f to %.3f us, %d value changes, %.2f%% unknown" \
      $level $mode $path [expr {$first / 1e6}] [expr {$end / 1e6}] [expr {$known + $unknown}] $share]
    if {$known == 0} {
      error "$path: no known value changes in its window"
    }
    if {$share > $x_limit} {
      lappend failures [format "%s: %.1f%% of the window's value changes are unknown (limit %s%%), so its activity is not the mode's" \
        [file tail $path] $share $x_limit]
    }
    dict set modes $mode [list $path $scope $first $end]
  }

  set taps [find_taps]

  # The level at the typical corner, with its own parasitics
  read_liberty [view_file lib sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach master $sram_masters {
    read_liberty [view_file lib ${master}_typ_1p20V_25C.lib]
  }
  if {$level eq "dqm_top"} {
    read_liberty [require_file $build_dir/dqm_port/dqm_port_typ.lib]
  }
  read_db [require_file $build_dir/$level/eco.odb]
  read_spef [require_file $build_dir/$level/final_typ.spef]
  set block [ord::get_db_block]

  # The partitions' grids have no joint with the top's and are fed at their
  # own taps, and their load is the partition's run. They and the chip grid's
  # pins over them leave the top's net here (in memory only).
  set partitions {}
  if {$level eq "dqm_top"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "dqm_port"} {
        continue
      }
      lappend partitions [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          $iterm disconnect
        }
      }
      set box [$inst getBBox]
      foreach net_name {VDD VSS} {
        foreach bpin [[$block findBTerm $net_name] getBPins] {
          set pin [lindex [$bpin getBoxes] 0]
          if {[$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax] && [$pin yMin] >= [$box yMin] && [$pin yMax] <= [$box yMax]} {
            odb::dbBPin_destroy $bpin
          }
        }
      }
    }
    set scopes {{}}
  } else {
    set scopes {u_port0 u_port1 u_port2 u_port3}
  }

  # Sources: the partition at its one tap, the top at its five
  foreach net_name {VDD VSS} {
    set file [open $out_dir/${level}_$net_name.vsrc w]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    if {$level eq "dqm_port"} {
      set points [list [dict get $taps $net_name port]]
    } else {
      set points [dict get $taps $net_name top]
      set joined [dict get $taps $net_name joined]
      figure [format "dqm_top %s: %d of 5 taps on the top's own grid, the others on the partitions' straps only" \
        $net_name [tcl::mathop::+ {*}$joined]]
    }
    foreach point $points {
      lassign $point x y size
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    close $file
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Each mode's power, from the busiest copy's activity for the partition
  set powers {}
  dict for {mode entry} $modes {
    lassign $entry path scope first end
    set best {}
    foreach copy $scopes {
      read_activity $path $scope $copy $first $end
      set power [own_power $partitions]
      if {$copy ne ""} {
        figure [format "%s %s: %s's activity, %.2f mW" $level $mode $copy [expr {$power * 1000}]]
      }
      if {$best eq "" || $power > [lindex $best 1]} {
        set best [list $copy $power]
      }
    }
    dict set powers $mode $best
  }

  # Each mode analysed at 1.25 times the larger power: every cell takes its
  # own power in the mode times the mode's scale
  set larger [tcl::mathfunc::max {*}[lmap {mode best} $powers { lindex $best 1 }]]
  set target [expr {$margin * $larger}]
  dict for {mode entry} $modes {
    lassign $entry path scope first end
    lassign [dict get $powers $mode] copy power
    read_activity $path $scope $copy $first $end
    set missing [unannotated_share "$level $mode"]
    if {$missing > $unannotated_limit} {
      lappend failures [format "%s %s: %.1f%% of the pins are not in %s (limit %s%%), so it is not a dump of this netlist" \
        $level $mode $missing [file tail $path] $unannotated_limit]
    }
    set scale [expr {$target / $power}]
    set analysed 0.0
    foreach inst [get_cells *] {
      set name [get_full_name $inst]
      if {$name in $partitions} {
        set cell_power 0.0
      } else {
        set cell_power [expr {$scale * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
      }
      set_pdnsim_inst_power -inst $name -power $cell_power
      set analysed [expr {$analysed + $cell_power}]
    }
    set which [expr {$copy eq "" ? "" : " ($copy's activity)"}]
    figure [format "%s %s: power %.2f mW%s, scale %.3f to %.2f x the larger power %.2f mW, analysed at %.2f mW" \
      $level $mode [expr {$power * 1000}] $which $scale $margin [expr {$larger * 1000}] [expr {$analysed * 1000}]]
    if {abs($analysed - $target) > 0.001 * $target} {
      error [format "the cells' powers add up to %.3f mW, not %.3f mW" [expr {$analysed * 1000}] [expr {$target * 1000}]]
    }

    foreach net_name {VDD VSS} {
      set csv $out_dir/${level}_${mode}_$net_name.csv
      analyze_power_grid -net $net_name -vsrc $out_dir/${level}_$net_name.vsrc -voltage_file $csv
      lassign [worst_voltage $csv $net_name] voltage inst x y
      set drop_mv [expr {1000 * ($net_name eq "VDD" ? $supply - $voltage : $voltage)}]
      set verdict [expr {$drop_mv <= $share_mv ? "within" : "OVER"}]
      figure [format "%s %s %s: worst drop %.2f mV = %.3f%% of %.1f V, share %.2f%% = %.2f mV, %s; at %s (%s, %s um)" \
        $level $mode $net_name $drop_mv [expr {$drop_mv / 10.0 / $supply}] $supply $share_pct $share_mv $verdict $inst $x $y]
      if {$drop_mv > $share_mv} {
        lappend failures [format "%s %s %s drops %.2f mV, over its share of %.2f mV" $level $mode $net_name $drop_mv $share_mv]
      }
    }
  }

  finish ir_$level $failures
}
