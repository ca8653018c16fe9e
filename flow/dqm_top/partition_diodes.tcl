# Diodes at the partitions' long inputs
# The partition's abstract carries no gate area, so the router's antenna
# repair cannot see the rule on a top net that ends at a partition pin, and
# sign-off found one such net over the ratio (231 against 200, on Metal3 at
# u_port0/scan_in[1]). Every partition input whose net spans more than
# partition_diode_span gets a diode next to its pin before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set span_limit [expr {round($partition_diode_span * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match $partition_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_box [$net getTermBBox]
    if {max([$net_box dx], [$net_box dy]) <= $span_limit} {
      continue
    }
    set has_diode 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $diode_master} {
        set has_diode 1
      }
    }
    if {$has_diode} {
      continue
    }

    # Just outside the partition's edge nearest the pin
    lassign [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]] pin_x pin_y
    set gaps [list \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 2 * [$diode_master getHeight]}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + [$diode_master getHeight]}]] \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 2 * [$diode_master getWidth]}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + [$diode_master getWidth]}] $pin_y]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
    set name [string map {/ _ [ _ ] _ \\ {}} "[$inst getName]_[[$iterm getMTerm] getName]"]_diode
    set base $name
    set serial 0
    while {[$block findInst $name] ne "NULL"} {
      set name ${base}_[incr serial]
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "diodes: $diodes at partition inputs whose nets span over $partition_diode_span um"
