# Global route, antenna repair, fill, detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
source $flow_dir/$level/route_settings.tcl
source $flow_dir/$level/cts_settings.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# A miss at global route that repair cannot close in a round is not worth a detailed route
set route_wns_floor [env_or ROUTE_WNS_FLOOR -0.2]
set route_time_limit 3600
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Global route
# A route that ends with overflow stops here, with its congestion report
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt} message]} {
  puts "route: global route failed: $message"
  save_stage route_global
  exit 1
}
estimate_parasitics -global_routing
report_stage_summary global_route

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}[hold_setup_option]
detailed_placement

# The level's own diodes go in after the repairs, which may give a constant
# input a tie cell of its own and leave a diode on the old net
if {[file exists $flow_dir/$level/partition_diodes.tcl]} {
  source $flow_dir/$level/partition_diodes.tcl
  global_connect
  detailed_placement
}
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_summary global_route_repaired

# Detailed routing only starts where the setup miss is small
set global_wns [worst_slack -max -corner slow]
if {$global_wns < $route_wns_floor} {
  puts [format "route: setup WNS %.3f ns at global route is below %.3f ns, no detailed route" $global_wns $route_wns_floor]
  save_stage route_global
  exit 1
}

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Fill cells only, since decap cells break Metal1 spacing (M1.b)
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
puts "route: [count_violations $reports/route_drc.rpt] router violations"
check_antennas -report_file $reports/route_antenna.rpt

save_stage route 1

extract_parasitics -for_timing
report_stage_summary route
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_wire_length -summary

routed_stage_verdict route $reports/route_drc.rpt
