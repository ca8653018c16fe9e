# The root mux, the five group gates and the shift sequencer stand together
# at the centre of the west region, beside the chip grid's tap, so that each
# partition's trunk starts there and runs along the corridor. Placement had
# pulled the gates of partitions 0 to 3 under partition 0, and next to the
# clock pins on the west edge the root's current, the largest in shift, drew
# the top's worst IR drop 570 um from the tap.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $clock_root_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lappend root_cells $inst
      break
    }
  }
}

# The enable of each gate is made next to it, or its wire runs back to where
# placement had left the gate. Repairs leave it long, since the enable is
# constant in the functional modes.
foreach inst $root_cells {
  set enable [$inst findITerm GATE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend root_cells [$iterm getInst]
    }
  }
}

# The gates' enables are made from test_mode and scan_en by a few gates
# whose only loads are the enables' drivers. Left where placement put them,
# one drove its loads over 2 mm and broke the slew limit, so they come along.
for {set depth 0} {$depth < 2} {incr depth} {
  foreach inst $root_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set driver {}
      set all_root 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[$other getInst] ni $root_cells} {
          set all_root 0
        }
      }
      if {$driver eq "" || !$all_root || $driver in $root_cells || [[$driver getMaster] isBlock]
          || [llength [$net getBTerms]] > 0 || [$driver isDoNotTouch]} {
        continue
      }
      if {[string match *dfr* [[$driver getMaster] getName]]} {
        continue
      }
      lappend root_cells $driver
    }
  }
}

# The sequencer's flops have no reset, so their reset pins hang on the
# design's shared constant-high net, whose nearest buffer stood over 2 mm
# away in the corridor and broke the slew limit there. They get a tie cell
# of their own, which stands with the root cells.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_net {}
foreach inst $root_cells {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || ![string match *u_shift_sequencer* [$inst getName]]} {
    continue
  }
  if {$tie_net eq ""} {
    set tie_net [odb::dbNet_create $block root_reset_tie]
    set tie [odb::dbInst_create $block $tie_master root_reset_tie_cell]
    [$tie findITerm L_HI] connect $tie_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    lappend root_cells $tie
  }
  $reset disconnect
  $reset connect $tie_net
}
global_connect

set root_mux {}
foreach inst $root_cells {
  if {[string match *u_root_mux* [$inst getName]]} {
    set root_mux $inst
  }
}
if {$root_mux eq "" || [llength $root_cells] < 16} {
  error "cts: root mux and group gates not found ([llength $root_cells] cells)"
}

# Centre of the west region, on the block's centreline
set core [$block getCoreArea]
set west_urx [$core xMax]
foreach inst [$block getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    set west_urx [expr {min($west_urx, [[$inst getBBox] xMin] - round($partition_channel * $dbu))}]
  }
}
set root_x [expr {([$core xMin] + $west_urx) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root_mux setLocation $root_x $root_y
set step [expr {round(3.0 * $dbu)}]
set index 0
foreach inst $root_cells {
  if {$inst eq $root_mux} {
    continue
  }
  $inst setLocation [expr {$root_x + ($index % 4) * 4 * $step}] [expr {$root_y + ($index / 4 + 1) * $step}]
  incr index
}
detailed_placement

# Locked, or the tree builder and the repairs pull the gates back to their partitions
foreach inst $root_cells {
  $inst setPlacementStatus LOCKED
}
puts [format "cts: %d clock root cells placed at the west region's centre (%.1f, %.1f um)" [llength $root_cells] [microns $root_x] [microns $root_y]]
