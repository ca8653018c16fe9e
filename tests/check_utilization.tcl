# Utilization of a routed level (LEVEL) against the specification's 62%

source [file join [file dirname [info script]] check_common.tcl]

proc square_microns {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]

run_check utilization_$level {
  set target 62.0
  set lowest [expr {$target - 0.5}]
  set highest 70.0
  set failures {}

  if {$level ni {dqm_port dqm_top}} {
    error "LEVEL must be dqm_port or dqm_top"
  }
  read_db [require_file $build_dir/$level/eco.odb]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [square_microns $block [$core dx] [$core dy]]

  # Fill and decap cells are left out, and the partitions count as footprint
  set cell_area 0.0
  set macro_area 0.0
  set footprint 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns $block [$master getWidth] [$master getHeight]]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getName] eq "dqm_port"} {
      set footprint [expr {$footprint + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cell_area == 0 || $macro_area == 0} {
    error "$level has no cells or no macros"
  }
  if {$level eq "dqm_top" && $footprint == 0} {
    error "dqm_top places no partition"
  }

  set own_area [expr {$core_area - $footprint}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]
  figure [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, partitions %.0f um2, own area %.0f um2, utilization %.2f%%" \
    $level $cell_area $macro_area $core_area $footprint $own_area $utilization]
  if {$utilization < $lowest || $utilization > $highest} {
    lappend failures [format "%s at %.2f%%, outside %.1f to %.1f" $level $utilization $lowest $highest]
  }

  finish utilization_$level $failures
}
