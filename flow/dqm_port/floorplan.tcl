# Skip and payload SRAMs along the north edge, link SRAM along the south edge,
# head cache and walker in the band between them

set skip    [find_macro [dict get $sram_roles skip]]
set link    [find_macro [dict get $sram_roles link]]
set payload [find_macro [dict get $sram_roles payload]]

# The width is that of the north row with the egress channel between its SRAMs,
# and the height brings cells and macros to the target utilization, up to the
# height that the top allows.
set skip_width     [microns [[$skip getMaster] getWidth]]
set skip_height    [microns [[$skip getMaster] getHeight]]
set payload_width  [microns [[$payload getMaster] getWidth]]
set payload_height [microns [[$payload getMaster] getHeight]]
set link_height    [microns [[$link getMaster] getHeight]]

set core_width  [snap_up [expr {$skip_width + $egress_channel + $payload_width}] $site_width]
set core_height [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_width}] $row_height]
set core_height [expr {min($core_height, $max_core_rows * $row_height)}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [snap_up [expr {$core_urx + $core_margin_x}] $gcell_size]
set die_ury  [snap_up [expr {$core_ury + $core_margin_y}] $gcell_size]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# SRAM pins lie on the bottom edge, so the north row stays in R0 and the link SRAM is mirrored
place_macro -macro_name [$skip getName] -orientation R0 -exact \
  -location [list $core_llx [expr {$core_ury - $skip_height}]]
place_macro -macro_name [$payload getName] -orientation R0 -exact \
  -location [list [expr {$core_urx - $payload_width}] [expr {$core_ury - $payload_height}]]
place_macro -macro_name [$link getName] -orientation MX -exact \
  -location [list $core_llx $core_lly]

foreach sram [list $skip $link $payload] {
  $sram setPlacementStatus FIRM
  add_halo $sram $sram_halo
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
