# Timing ECO on the routed database: slew and timing repair on extracted
# parasitics, then route again only the nets that the repair touched

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
source $flow_dir/$level/route_settings.tcl
source $flow_dir/$level/cts_settings.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

extract_parasitics -for_timing
report_stage_summary eco_start

if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.0
}
# Sign-off reads slews a few picoseconds above the flow's extraction
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 20
}
if {![info exists test_hold_margin]} {
  set test_hold_margin ""
}
set misses [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0 || [worst_slack -min -corner slow] < 0}]
if {!$misses && $test_hold_margin eq "" && ![env_or ECO_FORCE 0]} {
  puts "eco: timing met, the routed database is kept as it is"
  save_stage eco 1
  routed_stage_verdict eco $reports/route_drc.rpt
  exit 0
}

# Cells, places and pins before the edits
set block [ord::get_db_block]
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}
array set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set before_pins([$net getName]) [lsort $pins]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_setup_option]

# The repairs can split a net that ends at a partition input, and the new
# net has no diode, so the level's diodes are placed again where missing
if {[file exists $flow_dir/$level/partition_diodes.tcl]} {
  set antenna_cell sg13g2_antennanp
  source $flow_dir/$level/partition_diodes.tcl
}

# Hold in capture mode
# In the test modes the APB flops take test_clk behind a core leaf and the
# pclk tree, later than the tester's reference, so their inputs need hold
# padding that the functional constraints never ask for. Changing the first
# mode drops every functional constraint, and the capture SDC is read twice,
# the second time on propagated clocks for its mean arrivals.
if {$test_hold_margin ne ""} {
  set_mode capture
  set ::env(DQM_MODE) capture
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_sdc $sdc_file
  report_stage_summary eco_capture_start
  repair_timing -hold -hold_margin $test_hold_margin
  report_stage_summary eco_capture
}

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [info exists before_master([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved are taken up
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![info exists before_place([$inst getName])] || $before_place([$inst getName]) ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved || ![info exists before_pins($name)] || $before_pins($name) ne [lsort $pins]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit 3600
puts "eco: [count_violations $reports/eco_drc.rpt] router violations"
check_antennas -report_file $reports/eco_antenna.rpt

save_stage eco 1

# In the top this times capture mode, the last that the repairs read
extract_parasitics -for_timing
report_stage_summary [expr {$test_hold_margin eq "" ? "eco" : "eco (capture)"}]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

routed_stage_verdict eco $reports/eco_drc.rpt
