# Top grid. TopMetal1 straps cover the west region only, where the chip grid
# taps them. The corridor and the north strip have no TopMetal1 straps, so
# their rails rise by Metal4 straps to the Metal5 straps, which run on from
# the west region along the partitions' row.

set west_urx Inf
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    set west_urx [expr {min($west_urx, [lindex [instance_box $inst] 0] - $partition_channel)}]
  }
}
set core_llx [microns [[[ord::get_db_block] getCoreArea] xMin]]
set west_width [expr {$west_urx - $core_llx}]

# The regular Metal5 straps give the strip a VDD strap only, so one VSS strap
# is added over the strip's top VSS rail.
set core_height [microns [[[ord::get_db_block] getCoreArea] dy]]
set strip_strap_offset [expr {floor($core_height / (2 * $row_height)) * 2 * $row_height - 2 * $row_height}]

define_pdn_grid -name core -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width \
  -pitch $metal4_strap_pitch -offset $metal4_strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_strap_pitch -offset $strip_strap_offset -nets VSS -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset \
  -number_of_straps [expr {int(($west_width - $topmetal1_strap_offset) / $topmetal1_strap_pitch)}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

pdngen

# Taps of the chip grid, five a rail on the centerline: at the centre of the
# west region and of each partition, on the TopMetal1 straps of each supply
# nearest that point. They become the top's supply pins there, and each
# partition, whose grid has no other joint with the top's, is fed at its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_size [expr {round($topmetal1_strap_width * $dbu)}]
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_tap {net_name x y} {
  global block tap_size tap_layer
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  set half [expr {$tap_size / 2}]
  odb::dbBox_create $pin $tap_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
}

# Centre of the nearest strap of a net among boxes given as {xMin xMax}
proc nearest_strap {extents x} {
  set best {}
  foreach extent $extents {
    set centre [expr {([lindex $extent 0] + [lindex $extent 1]) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

foreach net_name {VDD VSS} {
  set extents {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tap_layer} {
        lappend extents [list [$box xMin] [$box xMax]]
      }
    }
  }
  set west_centre [expr {[$core xMin] + round($west_width * $dbu / 2)}]
  add_tap $net_name [nearest_strap $extents $west_centre] $tap_y

  foreach inst [$block getInsts] {
    if {![string match $partition_pattern [$inst getName]]} {
      continue
    }
    set origin [$inst getLocation]
    set extents {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tap_layer} {
          lappend extents [list [expr {[lindex $origin 0] + [$box xMin]}] [expr {[lindex $origin 0] + [$box xMax]}]]
        }
      }
    }
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    add_tap $net_name [nearest_strap $extents $centre] $tap_y
  }
}
