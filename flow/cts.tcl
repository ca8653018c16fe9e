# Clock tree, port budgets against it, timing repair and legalization

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source $flow_dir/$level/cts_settings.tcl
estimate_parasitics -placement

if {[file exists $flow_dir/$level/cts_prepare.tcl]} {
  source $flow_dir/$level/cts_prepare.tcl
}

# The group gates stay where they stand, one a group at the root, so that
# each partition's trunk starts behind its own gate.
clock_tree_synthesis -no_gate_clones \
  -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew
report_cts -out_file $reports/cts.rpt

# Clocks of a few registers
# The tree builder leaves a clock of ten registers or fewer on its source
# net, which sign-off counts as no tree, so that net gets one buffer.
set small_clocks 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set clock_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_sinks
    }
  }
  if {$clock_sinks > 0} {
    insert_buffer -buffer_cell $cts_small_clock_buffer -net [$net getName] \
      -buffer_name [$bterm getName]_tree -net_name [$bterm getName]_tree
    incr small_clocks
  }
}
puts "cts: $small_clocks clock nets without a tree buffered"

if {[file exists $flow_dir/$level/cts_finish.tcl]} {
  source $flow_dir/$level/cts_finish.tcl
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Slew and load, also on nets that the moves of the level's clock root stretched
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}[hold_setup_option]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion and skew over all registers, the partitions' own trees included
report_clock_latency -include_internal_latency -corner slow -digits 3
report_clock_skew -include_internal_latency -corner slow -digits 3
report_stage_summary cts
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
save_stage cts
