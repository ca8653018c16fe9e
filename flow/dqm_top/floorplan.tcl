# West region with the four SRAMs and the common logic, then partitions 0 to 3
# in a row to the east, between a corridor along the south edge and a strip
# along the north edge

set cfg    [find_macro [dict get $sram_roles cfg]]
set bucket [find_macro [dict get $sram_roles bucket]]
set admit  [find_macro [dict get $sram_roles admit]]
set drops  [find_macro [dict get $sram_roles drops]]

set partition_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $partition_pattern [$inst getName]]} {
    lappend partition_names [$inst getName]
  }
}
set partitions {}
foreach name [lsort -dictionary $partition_names] {
  lappend partitions [[ord::get_db_block] findInst $name]
}
if {[llength $partitions] != 4} {
  error "floorplan: expected four partitions, found [llength $partitions]"
}

proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

set port_width  [width_of [lindex $partitions 0]]
set port_height [height_of [lindex $partitions 0]]
set sram_height [height_of $cfg]

# Height: corridor, partition and strip
set port_y [snap_up [expr {$core_margin_y + $corridor_height}] $partition_y_step]
set core_height [snap_up [expr {$port_y - $core_margin_y + $port_height + $strip_height}] $row_height]

# West region: wide enough for its SRAM rows, the south row with the ingress
# pins east of it, and for its share of the top's own area at the target
# utilization. The corridor, strip and channels count as the top's own area.
set north_row [expr {[width_of $bucket] + $sram_channel + [width_of $cfg]}]
set ingress_pins [llength [port_names {in_* drop_* tod_*}]]
set ingress_gap [expr {2 * $sram_halo + $ingress_pins * $ingress_pin_pitch}]
set south_row [expr {[width_of $admit] + $sram_channel + [width_of $drops] + $ingress_gap}]
set sram_area 0.0
foreach sram [list $cfg $bucket $admit $drops] {
  set sram_area [expr {$sram_area + [width_of $sram] * [height_of $sram]}]
}
set partition_row [expr {4 * ($port_width + $partition_channel) + $partition_channel}]
set outside_area [expr {$partition_row * $core_height - 4 * $port_width * $port_height}]
set area_width [expr {(($cell_area + $sram_area) / $utilization - $outside_area) / $core_height}]
set west_width [expr {[snap_up [expr {$core_margin_x + max($north_row, $south_row, $area_width) + $partition_channel}] $gcell_size] - $partition_channel - $core_margin_x}]
puts [format "floorplan: west region %.2f um wide (SRAM rows %.2f and %.2f, area %.2f)" \
  $west_width $north_row $south_row $area_width]

set core_width [expr {$west_width + $partition_row}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin_x}]
set die_ury  [expr {$core_ury + $core_margin_y}]
set west_urx [expr {$core_llx + $west_width}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# SRAMs along the north and south edges of the west region, pins facing in.
# The configuration SRAM and the drop counters sit at the east end, next to
# the dispatcher and the drop merger.
place_macro -macro_name [$bucket getName] -orientation R0 -exact \
  -location [list $core_llx [expr {$core_ury - $sram_height}]]
place_macro -macro_name [$cfg getName] -orientation R0 -exact \
  -location [list [expr {$core_llx + [width_of $bucket] + $sram_channel}] [expr {$core_ury - $sram_height}]]
place_macro -macro_name [$admit getName] -orientation MX -exact \
  -location [list $core_llx $core_lly]
place_macro -macro_name [$drops getName] -orientation MX -exact \
  -location [list [expr {$core_llx + [width_of $admit] + $sram_channel}] $core_lly]
foreach sram [list $cfg $bucket $admit $drops] {
  $sram setPlacementStatus FIRM
  add_halo $sram $sram_halo
}

# Partitions in a row, all in R0 so that each hop crosses its channel straight
set port_x [expr {$west_urx + $partition_channel}]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -orientation R0 -exact -location [list $port_x $port_y]
  $partition setPlacementStatus FIRM
  set port_x [expr {$port_x + $port_width + $partition_channel}]
}

# The channels carry only the hop wires, so the row pieces beside the
# partitions go. Their rails would also miss every TopMetal1 strap.
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area_east [expr {round($west_urx * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_area_east} {
    odb::dbRow_destroy $row
  }
}
