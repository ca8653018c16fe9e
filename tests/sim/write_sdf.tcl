# Routed delays of one level at one corner, as SDF for the timed netlist runs

set level $::env(LEVEL)
set corner $::env(CORNER)
set build [file normalize $::env(BUILD)]
set root_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

proc view_file {kind name} {
  global platform kit
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  if {[string match sg13g2_* $name]} {
    return $kit/sg13g2_stdcell/$kind/$name
  }
  return $kit/sg13g2_sram/$kind/$name
}

# Liberty of the corner
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty [view_file lib sg13g2_stdcell_$cell_suffix.lib]
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [view_file lib ${master}_$suffix.lib]
}
if {$level eq "dqm_top"} {
  read_liberty $build/dqm_port/dqm_port_$corner.lib
}

# Routed database and parasitics
read_db $build/$level/eco.odb
read_spef $build/$level/final_$corner.spef

set ::env(DQM_MODE) func
read_sdc $root_dir/constraints/$level.sdc
set_propagated_clock [all_clocks]

# The flat netlist keeps the hierarchy in escaped names with '/', so the
# divider is '.' and those names stay single instances for the simulator.
# Typical delays are written too, so that every triple is complete. Arcs that
# func mode leaves out (set and reset, and those behind its case analysis,
# such as the test clock muxes) get their delays as well, because the test
# runs use them.
write_sdf -divider . -include_typ -digits 4 -no_timestamp -compute_unused_arcs $build/$level/final_$corner.sdf.part
file rename -force $build/$level/final_$corner.sdf.part $build/$level/final_$corner.sdf
puts "SDF $level $corner written"
