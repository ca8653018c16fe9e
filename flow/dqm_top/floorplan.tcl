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

# Width: the die area that the outline may take sets the die's width, and
# the west region takes what the row of partitions leaves. It must hold the
# two upright SRAMs with their channel and a flat SRAM east of them.
set die_height [expr {$core_height + 2 * $core_margin_y}]
set partition_row [expr {4 * ($port_width + $partition_channel) + $partition_channel}]
set port_x [expr {floor(($die_area / $die_height - $core_margin_x - $partition_row + $partition_channel) / $gcell_size) * $gcell_size}]
set west_width [expr {$port_x - $partition_channel - $core_margin_x}]
set die_width [expr {2 * $core_margin_x + $west_width + $partition_row}]
set upright_width [height_of $bucket]
set west_needed [expr {2 * $upright_width + $upright_channel + $sram_channel + max([width_of $cfg], [width_of $drops]) + $sram_halo}]
if {$west_width < $west_needed} {
  error [format "floorplan: west region %.2f um wide, its SRAMs need %.2f um" $west_width $west_needed]
}
set sram_area 0.0
foreach sram [list $cfg $bucket $admit $drops] {
  set sram_area [expr {$sram_area + [width_of $sram] * [height_of $sram]}]
}
set own_area [expr {($west_width + $partition_row) * $core_height - 4 * $port_width * $port_height}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2, %.2f:1), west region %.2f um wide, own area %.0f um2 at %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $west_width $own_area \
  [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]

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

# SRAMs
# The two long SRAMs stand upright against the north edge at the region's
# west side, facing each other across a channel of logic: the bucket state
# at the west edge and the admit counters east of it. The configuration SRAM
# and the drop counters lie flat east of them, facing each other across the
# middle of the region, the configuration SRAM lifted clear of the corridor,
# whose trunks and chains enter beneath it. The region's east side, next to
# partition 0's hop pins, is left to the dispatcher and the drop merger.
set bucket_x $core_llx
set admit_x [expr {$bucket_x + $upright_width + $upright_channel}]
set flat_x [expr {$admit_x + $upright_width + $sram_channel}]
place_macro -macro_name [$bucket getName] -orientation R90 -exact \
  -location [list $bucket_x [expr {$core_ury - [width_of $bucket]}]]
place_macro -macro_name [$admit getName] -orientation R270 -exact \
  -location [list $admit_x [expr {$core_ury - [width_of $admit]}]]
place_macro -macro_name [$cfg getName] -orientation MX -exact \
  -location [list $flat_x [expr {$port_y + $sram_halo}]]
place_macro -macro_name [$drops getName] -orientation R0 -exact \
  -location [list $flat_x [expr {$core_ury - $sram_height}]]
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
# partitions go. Rows in the corridor and the north strip stay, for the
# ingress and egress stages, repeaters and clock buffers.
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area_east [expr {round($west_urx * $dbu)}]
set partition_low [expr {round($port_y * $dbu)}]
set partition_high [expr {round(($port_y + $port_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_area_east && [$box yMax] > $partition_low && [$box yMin] < $partition_high} {
    odb::dbRow_destroy $row
  }
}

# The west region's rows run on into the channel before partition 0, where
# no TopMetal1 strap reaches, so a cell there hangs on the rails alone
set channel_east [expr {round(($west_urx + $partition_channel) * $dbu)}]
set blockage [odb::dbBlockage_create $block $row_area_east $partition_low $channel_east $partition_high]


