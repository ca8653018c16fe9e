# Outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] common.tcl]

load_stage setup

# Scan flops go in before the core is sized, so that the outline counts them
source $flow_dir/scan_swap.tcl

# Measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline, macros and rows of the level
source $flow_dir/$level/floorplan.tcl

# Tracks on the cells' grid
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}

source $flow_dir/$level/pins.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: [lrange $unplaced 0 20]"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_design_area
save_stage floorplan
