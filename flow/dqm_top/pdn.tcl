# Top grid. Upright TopMetal1 straps cover the west region only, where the
# chip grid taps them. In the corridor and the north strip the rails rise by
# Metal4 straps to the Metal5 straps, which run on from the west region along
# the partitions' row under a pair of wide TopMetal1 feeders.

set west_urx Inf
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    set west_urx [expr {min($west_urx, [lindex [instance_box $inst] 0] - $partition_channel)}]
  }
}
set core_llx [microns [[[ord::get_db_block] getCoreArea] xMin]]
set west_width [expr {$west_urx - $core_llx}]

# The regular Metal5 straps give the strip a VDD strap only, so one VSS strap
# is added over the strip's lowest VSS rail that clears the partitions. The
# feeder next to the partitions' north edge is then of the other net than the
# corridor's feeder next to their south edge.
set core_lly [microns [[[ord::get_db_block] getCoreArea] yMin]]
set partition_top 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    set partition_top [expr {max($partition_top, [lindex [instance_box $inst] 3])}]
  }
}
set strip_strap_offset [snap_up [expr {$partition_top - $core_lly + $metal5_strap_width}] [expr {2 * $row_height}]]

# Upright SRAMs
# Their Metal4 supply bars run across the column, along the Metal5 straps, so
# upright TopMetal1 straps cross them instead and reach them by stacked vias.
# Between the vias Metal5 stays free for the hop wires to partition 0. The
# core grid stays off the column, and each strap is run on past the column's
# inner end to the nearest Metal5 strap of its net below.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo 0
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width $upright_strap_width \
  -pitch $upright_strap_pitch -offset $upright_strap_offset
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

define_pdn_grid -name core -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width \
  -pitch $metal4_strap_pitch -offset $metal4_strap_offset
# The regular VDD straps stop 45 um short of the west region's east end, and
# the logic and clock buffers next to partition 0 hung on that much Metal1
# rail. One more VDD strap stands at the end.
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width \
  -pitch $metal4_strap_pitch -offset [expr {$west_width - $metal4_end_inset}] -nets VDD -number_of_straps 1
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

# Corridor and north strip feeders
# The corridor and the strip get a pair of wide horizontal TopMetal1 straps,
# which pdngen does not draw since the layer runs upright. They start east of
# the west region's upright straps and take their supply through the Metal5
# straps beneath, joined to them by TopVia1 blocks. Each rail is 20 um wide
# where the band has room; the strip has less, and each strap there keeps
# clear of the partitions' TopMetal1 obstruction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set feeder_layer [$tech findLayer TopMetal1]
set below_layer [$tech findLayer Metal5]
set cut_layer [$tech findLayer TopVia1]
set feeder_spacing [$feeder_layer getSpacing]
set feeder_width [expr {round(20.0 * $dbu)}]
set via_block_pitch [expr {round(40.0 * $dbu)}]
set via_columns 10
set cut_size [$cut_layer getWidth]
set cut_pitch [expr {2 * $cut_size}]
set enclosure_below [expr {round(0.1 * $dbu)}]
set enclosure_above [expr {round(0.61 * $dbu)}]

set core [$block getCoreArea]
set west_end [expr {[$core xMin] + round($west_width * $dbu)}]
set partition_low Inf
set partition_high -Inf
foreach inst [$block getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    set partition_low [expr {min($partition_low, [[$inst getBBox] yMin])}]
    set partition_high [expr {max($partition_high, [[$inst getBBox] yMax])}]
  }
}

# Supply shapes by net and layer, as {xMin yMin xMax yMax}
proc supply_boxes {net_name layer} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Straps that pdngen adds east of the west region
# The corridor's and the strip's Metal5 straps are cut off until their
# feeders are drawn below, and pdngen joins such parts to a TopMetal1 strap
# of its own wherever it finds room, even across a partition joint of the
# other net. Those straps and their vias go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_end_dbu [expr {[[$block getCoreArea] xMin] + round($west_width * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < $west_end_dbu} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set top_layer [[expr {[$box getTechVia] ne "NULL" ? [$via getTopLayer] : [[$via getViaParams] getTopLayer]}] getName]
      } else {
        set top_layer [[$box getTechLayer] getName]
      }
      if {$top_layer eq "TopMetal1"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set kept 0
    foreach box [$bpin getBoxes] {
      if {[$box xMin] >= $west_end_dbu} {
        odb::dbBox_destroy $box
        incr removed
      } else {
        incr kept
      }
    }
    if {$kept == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "pdn: $removed shapes and pins of pdngen's own on TopMetal1 east of the west region removed"

# Upright SRAM straps run on to the core grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set upright_layer [$tech findLayer TopMetal1]
set upright_below [$tech findLayer Metal5]
set upright_cut [$tech findLayer TopVia1]
set upright_cut_size [$upright_cut getWidth]
set upright_enclosure [expr {round(0.61 * $dbu)}]
# Wide straps need more than the layer's minimum spacing
set upright_spacing [expr {round($upright_clearance * $dbu)}]

proc upright_via {width height} {
  global block tech upright_below upright_cut upright_layer upright_cut_size upright_enclosure
  set columns [expr {($width - 2 * $upright_enclosure + $upright_cut_size) / (2 * $upright_cut_size)}]
  set rows [expr {($height - 2 * $upright_enclosure + $upright_cut_size) / (2 * $upright_cut_size)}]
  set name upright_via_${rows}x${columns}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $upright_below
  $params setCutLayer $upright_cut
  $params setTopLayer $upright_layer
  $params setXCutSize $upright_cut_size
  $params setYCutSize $upright_cut_size
  $params setXCutSpacing $upright_cut_size
  $params setYCutSpacing $upright_cut_size
  $params setXBottomEnclosure [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  $params setYBottomEnclosure [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  $params setXTopEnclosure $upright_enclosure
  $params setYTopEnclosure $upright_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
  $via setViaParams $params
  return $via
}

set core_centre_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set extensions 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set box [$inst getBBox]
  set inward [expr {([$box yMin] + [$box yMax]) / 2 > $core_centre_y ? -1 : 1}]
  set edge [expr {$inward < 0 ? [$box yMin] : [$box yMax]}]
  foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set joined 0
    set metal5 [supply_boxes $net_name $upright_below]
    foreach strap [supply_boxes $net_name $upright_layer] {
      lassign $strap llx lly urx ury
      if {$llx < [$box xMin] || $urx > [$box xMax] || $lly < [$box yMin] - 1 || $ury > [$box yMax] + 1} {
        continue
      }
      set best {}
      foreach target $metal5 {
        lassign $target target_llx target_lly target_urx target_ury
        if {$target_llx > $llx || $target_urx < $urx} {
          continue
        }
        set distance [expr {$inward > 0 ? $target_lly - $edge : $edge - $target_ury}]
        if {$distance > 0 && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $target_lly $target_ury]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best distance target_lly target_ury

      # No extension across a TopMetal1 shape of the other net, nor one
      # that leaves a gap under the spacing to a shape of its own net
      set low [expr {$inward > 0 ? $ury : $target_lly}]
      set high [expr {$inward > 0 ? $target_ury : $lly}]
      set clear 1
      foreach other [supply_boxes $other_name $upright_layer] {
        lassign $other other_llx other_lly other_urx other_ury
        if {$other_urx + $upright_spacing > $llx && $other_llx - $upright_spacing < $urx &&
            $other_ury + $upright_spacing > $low && $other_lly - $upright_spacing < $high} {
          set clear 0
          break
        }
      }
      foreach own [supply_boxes $net_name $upright_layer] {
        lassign $own own_llx own_lly own_urx own_ury
        set gap [expr {max($own_llx - $urx, $llx - $own_urx)}]
        if {$own ne $strap && $gap > 0 && $gap < $upright_spacing &&
            $own_ury + $upright_spacing > $low && $own_lly - $upright_spacing < $high} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }

      # A strap of the same net that already lands on the target has its vias
      set landed 0
      foreach own [supply_boxes $net_name $upright_layer] {
        lassign $own own_llx own_lly own_urx own_ury
        if {$own ne $strap && $own_urx > $llx && $own_llx < $urx && $own_ury > $target_lly && $own_lly < $target_ury} {
          set landed 1
          break
        }
      }
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $upright_layer $llx $low $urx $high STRIPE
      if {!$landed} {
        set via [upright_via [expr {$urx - $llx}] [expr {$target_ury - $target_lly}]]
        odb::dbSBox_create $wire $via [expr {($llx + $urx) / 2}] [expr {($target_lly + $target_ury) / 2}] STRIPE
      }
      incr joined
    }
    if {$joined < $upright_joints_needed} {
      error "pdn: only $joined $net_name straps of [$inst getName] reach the core grid"
    }
    incr extensions $joined
  }
}
puts "pdn: $extensions upright SRAM straps run on to the core grid"

# Column bridges
# An upright SRAM column cuts the core grid's Metal5 straps, so the logic
# between the two columns and the bucket SRAM were fed only from below the
# columns, through two straps, which gave the top's worst IR drop. Metal5
# bridges therefore cross each column from a TopMetal1 strap of the core
# grid on one side to one on the other, or from the die's edge. Each runs
# along a row of the column's stacked vias of its own net, whose pads join
# it to the column's straps, and the rows of the other net's vias leave room
# for a bridge of 4 um between them.
proc via_boxes {net_name layer} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  return $boxes
}

proc overlaps {box boxes gap} {
  lassign $box llx lly urx ury
  foreach other $boxes {
    lassign $other other_llx other_lly other_urx other_ury
    if {$other_urx + $gap > $llx && $other_llx - $gap < $urx && $other_ury + $gap > $lly && $other_lly - $gap < $ury} {
      return 1
    }
  }
  return 0
}

set bridge_half [expr {round($metal5_strap_width * $dbu) / 2}]
set bridge_spacing [expr {round(1.0 * $dbu)}]
set bridge_pitch [expr {round($upright_bridge_pitch * $dbu)}]
set core_box [$block getCoreArea]
set bridges 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]

    # Core straps of the net on each side that run the column's length
    set west_strap {}
    set east_strap {}
    foreach strap [supply_boxes $net_name $upright_layer] {
      lassign $strap llx lly urx ury
      if {$lly > [$box yMin] || $ury < [$box yMax] - $upright_strap_reach * $dbu} {
        continue
      }
      if {$urx <= [$box xMin] && ($west_strap eq "" || $urx > [lindex $west_strap 2])} {
        set west_strap $strap
      }
      if {$llx >= [$box xMax] && ($east_strap eq "" || $llx < [lindex $east_strap 0])} {
        set east_strap $strap
      }
    }
    if {$west_strap eq "" && [$box xMin] - [$core_box xMin] < 50 * $dbu} {
      set from [$box xMin]
    } elseif {$west_strap ne ""} {
      set from [lindex $west_strap 0]
    } else {
      error "pdn: no $net_name strap west of [$inst getName] for its bridges"
    }
    if {$east_strap eq "" && [$core_box xMax] - [$box xMax] < 50 * $dbu} {
      set to [$box xMax]
    } elseif {$east_strap ne ""} {
      set to [lindex $east_strap 2]
    } else {
      error "pdn: no $net_name strap east of [$inst getName] for its bridges"
    }

    # Rows of the net's stacked vias over the column
    set rows {}
    foreach pad [via_boxes $net_name $upright_below] {
      lassign $pad llx lly urx ury
      if {$llx >= [$box xMin] && $urx <= [$box xMax] && $lly >= [$box yMin] && $ury <= [$box yMax]} {
        lappend rows [expr {($lly + $ury) / 2}]
      }
    }
    set rows [lsort -unique -integer $rows]

    set blocked [concat [supply_boxes $other_name $upright_below] [via_boxes $other_name $upright_below]]
    set own_straps [supply_boxes $net_name $upright_below]
    set own_cuts [via_boxes $net_name $upright_cut]
    set last -Inf
    set placed 0
    foreach centre $rows {
      if {$centre - $last < $bridge_pitch} {
        continue
      }
      set bridge [list $from [expr {$centre - $bridge_half}] $to [expr {$centre + $bridge_half}]]
      if {[overlaps $bridge $blocked $bridge_spacing]} {
        continue
      }

      # A strap of its own net either overlaps the bridge or keeps clear of it
      set notch 0
      foreach own $own_straps {
        if {[overlaps $bridge [list $own] $bridge_spacing] && ![overlaps $bridge [list $own] 0]} {
          set notch 1
          break
        }
      }
      if {$notch} {
        continue
      }
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $upright_below {*}$bridge STRIPE
      foreach strap [list $west_strap $east_strap] {
        if {$strap eq ""} {
          continue
        }
        lassign $strap strap_llx strap_lly strap_urx strap_ury
        if {[overlaps [list $strap_llx [lindex $bridge 1] $strap_urx [lindex $bridge 3]] $own_cuts $bridge_spacing]} {
          continue
        }
        set via [upright_via [expr {$strap_urx - $strap_llx}] [expr {2 * $bridge_half}]]
        odb::dbSBox_create $wire $via [expr {($strap_llx + $strap_urx) / 2}] $centre STRIPE
      }
      set last $centre
      incr placed
    }
    if {$placed == 0} {
      error "pdn: no $net_name bridge across [$inst getName]"
    }
    puts [format "pdn: %d %s bridges across %s from %.2f to %.2f um" $placed $net_name [$inst getName] [microns $from] [microns $to]]
    incr bridges $placed
  }
}

# Each band's feeders begin east of the last upright strap of the west
# region that crosses the band
proc band_start {band_low band_high} {
  global feeder_layer feeder_spacing west_end
  set start 0
  foreach net_name {VDD VSS} {
    foreach box [supply_boxes $net_name $feeder_layer] {
      lassign $box llx lly urx ury
      if {$urx <= $west_end && $ury > $band_low && $lly < $band_high} {
        set start [expr {max($start, $urx + $feeder_spacing)}]
      }
    }
  }
  return $start
}
set feeder_end [$core xMax]

# Pieces of [from, to] left free by boxes that cross the y range
proc free_pieces {from to low high boxes gap} {
  set pieces [list [list $from $to]]
  foreach box $boxes {
    lassign $box box_llx box_lly box_urx box_ury
    if {$box_ury + $gap <= $low || $box_lly - $gap >= $high} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece piece_from piece_to
      if {$box_urx + $gap <= $piece_from || $box_llx - $gap >= $piece_to} {
        lappend next $piece
        continue
      }
      if {$box_llx - $gap > $piece_from} {
        lappend next [list $piece_from [expr {$box_llx - $gap}]]
      }
      if {$box_urx + $gap < $piece_to} {
        lappend next [list [expr {$box_urx + $gap}] $piece_to]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Via arrays of the viagen56 rule, one master for each number of rows. The
# cuts are counted as one via, so the minimum-cut rule of wide wires holds.
proc feeder_via {rows} {
  global block tech below_layer cut_layer feeder_layer cut_size via_columns enclosure_below enclosure_above
  set name feeder_via_${rows}x${via_columns}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $below_layer
  $params setCutLayer $cut_layer
  $params setTopLayer $feeder_layer
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_size
  $params setYCutSpacing $cut_size
  $params setXBottomEnclosure $enclosure_below
  $params setYBottomEnclosure $enclosure_below
  $params setXTopEnclosure $enclosure_above
  $params setYTopEnclosure $enclosure_above
  $params setNumCutRows $rows
  $params setNumCutCols $via_columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
  $via setViaParams $params
  return $via
}

proc add_feeders {band_low band_high {outer_from_west 0}} {
  global block feeder_layer below_layer feeder_spacing feeder_width via_block_pitch
  global cut_size cut_pitch via_columns enclosure_below enclosure_above feeder_end west_end core
  set feeder_start [band_start $band_low $band_high]

  # Metal5 straps of each net that run through the band: the longest sets
  # the order of the feeders, and every piece takes vias. Where an SRAM at
  # the west region's corner cuts the core straps, its own grid's straps
  # join the feeders to the west region.
  set straps {}
  array set pieces {}
  foreach net_name {VDD VSS} {
    set best {}
    set pieces($net_name) {}
    foreach box [supply_boxes $net_name $below_layer] {
      lassign $box llx lly urx ury
      if {$lly >= $band_low - $enclosure_above && $ury <= $band_high + $enclosure_above && $urx > $feeder_start} {
        lappend pieces($net_name) $box
        if {$best eq "" || $urx - $llx > [lindex $best 2] - [lindex $best 0]} {
          set best $box
        }
      }
    }
    if {$best eq ""} {
      error "pdn: no Metal5 strap of $net_name between [microns $band_low] and [microns $band_high] um"
    }
    lappend straps [list $net_name $best]
  }
  set straps [lsort -integer -index {1 1} $straps]
  lassign $straps lower upper
  set lower_centre [expr {([lindex $lower 1 1] + [lindex $lower 1 3]) / 2}]
  set upper_centre [expr {([lindex $upper 1 1] + [lindex $upper 1 3]) / 2}]

  # Equal widths up to 20 um where each then covers its own strap's vias,
  # else the split falls midway between the two straps
  set margin [expr {$cut_size + $enclosure_above}]
  set width [expr {min($feeder_width, ($band_high - $band_low - $feeder_spacing) / 2)}]
  set lower_top [expr {$band_low + $width}]
  set upper_bottom [expr {$band_high - $width}]
  if {$lower_top < $lower_centre + $margin || $upper_bottom > $upper_centre - $margin} {
    set split [expr {($lower_centre + $upper_centre) / 2}]
    set lower_top [expr {$split - $feeder_spacing / 2}]
    set upper_bottom [expr {$lower_top + $feeder_spacing}]
  }
  set ranges [list \
    [list [lindex $lower 0] [expr {max($band_low, $lower_top - $feeder_width)}] $lower_top] \
    [list [lindex $upper 0] $upper_bottom [expr {min($band_high, $upper_bottom + $feeder_width)}]]]

  # The outer feeder of the corridor runs on west under the whole west
  # region, whose straps of its net drop into it, so that it is fed from the
  # region's tap through TopMetal1 rather than through the region's Metal5.
  # The region's straps of the other net end above it.
  set outer_net ""
  if {$outer_from_west} {
    lassign [lindex $ranges 0] outer_net outer_low outer_high
    set floor [expr {$outer_high + $feeder_spacing}]
    set inner_net [lindex $ranges 1 0]
    set trimmed 0
    foreach wire [[$block findNet $inner_net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] >= $west_end || [$box yMin] >= $floor} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set top [expr {[$box getTechVia] ne "NULL" ? [$via getTopLayer] : [[$via getViaParams] getTopLayer]}]
          if {$top eq $feeder_layer} {
            error "pdn: an $inner_net via to TopMetal1 at [microns [lindex [$box getViaXY] 1]] um lies under the corridor's outer feeder"
          }
          continue
        }
        if {[$box getTechLayer] ne $feeder_layer} {
          continue
        }
        if {[$box yMax] <= $floor} {
          error "pdn: an $inner_net TopMetal1 strap lies wholly in the corridor's outer feeder"
        }
        odb::dbSBox_create $wire $feeder_layer [$box xMin] $floor [$box xMax] [$box yMax] STRIPE
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
    # pdngen made the straps pins too
    foreach bpin [[$block findBTerm $inner_net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $feeder_layer || [$box xMin] >= $west_end || [$box yMin] >= $floor} {
          continue
        }
        odb::dbBox_create $bpin $feeder_layer [$box xMin] $floor [$box xMax] [$box yMax]
        odb::dbBox_destroy $box
      }
    }
    puts [format "pdn: %d %s straps of the west region end at %.2f um, above the corridor's %s feeder" \
      $trimmed $inner_net [microns $floor] $outer_net]
  }

  foreach range $ranges {
    lassign $range net_name low high
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set start [expr {$net_name eq $outer_net ? [$core xMin] : $feeder_start}]
    set own_straps [supply_boxes $net_name $feeder_layer]
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set via_half [expr {($via_columns * $cut_pitch - $cut_size) / 2 + $enclosure_above}]

    set blocks 0
    foreach piece [free_pieces $start $feeder_end $low $high [supply_boxes $other $feeder_layer] $feeder_spacing] {
      lassign $piece from to
      set sites {}
      foreach below $pieces($net_name) {
        # Cut rows that fit in both metals, centred between their limits
        set cut_low [expr {max($low + $enclosure_above, [lindex $below 1] + $enclosure_below)}]
        set cut_high [expr {min($high - $enclosure_above, [lindex $below 3] - $enclosure_below)}]
        set rows [expr {min(4, ($cut_high - $cut_low + $cut_size) / $cut_pitch)}]
        set via_from [expr {max($from, [lindex $below 0]) + $via_half}]
        set via_to [expr {min($to, [lindex $below 2]) - $via_half}]
        if {$rows >= 1 && $via_to >= $via_from} {
          lappend sites [list [feeder_via $rows] [expr {($cut_low + $cut_high) / 2}] $via_from $via_to]
        }
      }

      # A piece with no Metal5 strap under it would stand alone
      if {[llength $sites] == 0} {
        continue
      }
      odb::dbSBox_create $wire $feeder_layer $from $low $to $high STRIPE

      # No block under an upright strap of the same net, which has its own vias
      foreach site $sites {
        lassign $site via via_y via_from via_to
        for {set x $via_from} {$x <= $via_to} {incr x $via_block_pitch} {
          set span [list [expr {$x - $via_half}] [expr {$x + $via_half}]]
          if {[free_pieces {*}$span $low $high $own_straps $feeder_spacing] ne [list $span]} {
            continue
          }
          odb::dbSBox_create $wire $via $x $via_y STRIPE
          incr blocks
        }
      }
    }
    if {$blocks == 0} {
      error "pdn: no via under the $net_name feeder at [microns $low] um"
    }
    puts [format "pdn: %s feeder from %.2f to %.2f um, y %.2f to %.2f um, %d via blocks" \
      $net_name [microns $start] [microns $feeder_end] [microns $low] [microns $high] $blocks]
  }
}

add_feeders [$core yMin] [expr {$partition_low - $feeder_spacing}] 1
add_feeders [expr {$partition_high + $feeder_spacing}] [$core yMax]

# Partition joints
# Each partition's TopMetal1 straps are its supply pins. The feeder next to
# the partitions' south edge and the one next to their north edge belong to
# different nets, so the straps of the first net drop to the corridor's
# feeder and those of the other rise to the strip's, and each supply is one
# net inside the block as well as at the chip grid's taps.
set joint_overlap [expr {round(2.0 * $dbu)}]
set feeder_below {}
set feeder_above {}
foreach net_name {VDD VSS} {
  foreach box [supply_boxes $net_name $feeder_layer] {
    lassign $box llx lly urx ury
    if {$urx - $llx < $ury - $lly} {
      continue
    }
    if {$ury <= $partition_low && ($feeder_below eq "" || $ury > [lindex $feeder_below 1])} {
      set feeder_below [list $net_name $ury]
    }
    if {$lly >= $partition_high && ($feeder_above eq "" || $lly < [lindex $feeder_above 1])} {
      set feeder_above [list $net_name $lly]
    }
  }
}
if {$feeder_below eq "" || $feeder_above eq "" || [lindex $feeder_below 0] eq [lindex $feeder_above 0]} {
  error "pdn: the feeders next to the partitions must be of different nets: below '$feeder_below', above '$feeder_above'"
}

set joints 0
foreach inst [$block getInsts] {
  if {![string match $partition_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach {net_name side} [list [lindex $feeder_below 0] below [lindex $feeder_above 0] above] {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $feeder_layer} {
          continue
        }
        set llx [expr {$origin_x + [$box xMin]}]
        set urx [expr {$origin_x + [$box xMax]}]
        if {$side eq "below"} {
          set low [expr {[lindex $feeder_below 1] - $joint_overlap}]
          set high [expr {$origin_y + [$box yMin] + $joint_overlap}]
        } else {
          set low [expr {$origin_y + [$box yMax] - $joint_overlap}]
          set high [expr {[lindex $feeder_above 1] + $joint_overlap}]
        }
        odb::dbSBox_create $wire $feeder_layer $llx $low $urx $high STRIPE
        incr joints
      }
    }
  }
}
puts "pdn: $joints joints from the partitions' straps to the feeders ([lindex $feeder_below 0] below, [lindex $feeder_above 0] above)"

# Taps of the chip grid, five a rail on the centerline: at the centre of the
# west region and of each partition, on the TopMetal1 straps of each supply
# nearest that point. They become the top's supply pins there, and each
# partition is fed at its own.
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
