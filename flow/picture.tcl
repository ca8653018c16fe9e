# Layout picture of a stage's DEF, for the documents

source [file join [file dirname [info script]] common.tcl]

set stage [env_or STAGE place]
set image [file normalize [env_or IMAGE $reports/${level}_$stage.png]]
load_lefs
read_def [env_or DEF $build/$stage.def]

# Cells are shown as a density map, not one outline each, so that about
# 800 pixels across the longer side keep the file small
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set hidden {
  Nets/Power Nets/Ground Misc/Instances/names
  Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4
  Instances/StdCells/Combinational Instances/StdCells/Sequential
  {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
  {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
  {Instances/StdCells/Level shifter} {Instances/Physical/Tie high/low}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image -resolution [expr {$longer / 800.0}] {*}$options $image
