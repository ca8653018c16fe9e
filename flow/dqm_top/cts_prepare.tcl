# The root mux, the five group gates and the shift sequencer stand at the
# west end beside the clock pin, so that each partition's trunk starts there
# and runs along the corridor. Placement had pulled the gates of partitions
# 0 to 3 under partition 0.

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

set root_mux {}
foreach inst $root_cells {
  if {[string match *u_root_mux* [$inst getName]]} {
    set root_mux $inst
  }
}
if {$root_mux eq "" || [llength $root_cells] < 16} {
  error "cts: root mux and group gates not found ([llength $root_cells] cells)"
}

lassign [$root_mux getLocation] root_x root_y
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
puts "cts: [llength $root_cells] clock root cells placed at the west end"
