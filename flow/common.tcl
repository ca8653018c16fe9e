# Set-up for every stage of the layout flow

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level $::env(LEVEL)
set build [file normalize [env_or BUILD_DIR [env_or BUILD build/$level]]]
set reports $build/reports
file mkdir $reports

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

set sdc_file [file normalize [env_or SDC_FILE [env_or SDC $root_dir/constraints/$level.sdc]]]

# Views of the hardened partition, which the top places as a macro
set port_build [file dirname $build]/dqm_port
set port_views [dict create \
  lef  [env_or PORT_LEF $port_build/dqm_port.lef] \
  slow [env_or PORT_LIB_SLOW $port_build/dqm_port_slow.lib] \
  typ  [env_or PORT_LIB_TYPICAL $port_build/dqm_port_typ.lib] \
  fast [env_or PORT_LIB_FAST $port_build/dqm_port_fast.lib]]

source $flow_dir/$level/settings.tcl

# Sign-off reads the platform's copy of a view where it has one, and its
# technology LEF differs from the kit's (TopMetal1 pitch, via rules), so the
# layout is built from the same files.
proc view_file {kind name} {
  global platform kit
  set local $platform/$kind/$name
  if {[file exists $local]} {
    return $local
  }
  if {[string match sg13g2_* $name]} {
    return $kit/sg13g2_stdcell/$kind/$name
  }
  return $kit/sg13g2_sram/$kind/$name
}

proc load_lefs {} {
  global sram_masters uses_partition port_views
  read_lef -tech [view_file lef sg13g2_tech.lef]
  read_lef -library [view_file lef sg13g2_stdcell.lef]
  foreach master $sram_masters {
    read_lef -library [view_file lef $master.lef]
  }
  if {$uses_partition} {
    read_lef -library [dict get $port_views lef]
  }
}

# The database holds the LEFs, so later stages read only the timing views
proc load_liberty {{corner slow}} {
  global sram_masters uses_partition port_views
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_liberty [view_file lib sg13g2_stdcell_$cell_suffix.lib]
  foreach master $sram_masters {
    read_liberty [view_file lib ${master}_$suffix.lib]
  }

  if {$uses_partition} {
    read_liberty [dict get $port_views $corner]
  }
}

# The level's functional constraints, then the flow's own additions
proc read_flow_sdc {} {
  global sdc_file flow_dir level
  read_sdc $sdc_file
  source $flow_dir/$level/flow_constraints.tcl
}

# A run of the Makefile names its input and output databases, else the
# stages chain through the build folder
proc load_stage {stage} {
  global build sdc_file platform
  load_liberty
  read_db [env_or IN_ODB $build/$stage.odb]
  read_flow_sdc
  source $platform/setRC.tcl
}

proc save_stage {stage {with_def 0}} {
  global build
  set database [env_or OUT_ODB $build/$stage.odb]
  write_db $database
  if {$with_def} {
    write_def [file rootname $database].def
  }
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Box of a placed instance in microns: llx lly urx ury
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keeps standard cells out of a band around a macro
proc add_halo {inst halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set core [$block getCoreArea]
  set llx [expr {max([$box xMin] - $margin, [$core xMin])}]
  set lly [expr {max([$box yMin] - $margin, [$core yMin])}]
  set urx [expr {min([$box xMax] + $margin, [$core xMax])}]
  set ury [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $llx $lly $urx $ury
}

# Spreads pins evenly along one edge between two coordinates, in the order given
proc spread_pins {names layer edge from to} {
  lassign [ord::get_die_area] die_llx die_lly die_urx die_ury
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_ury] }
      south { set location [list $position $die_lly] }
      west  { set location [list $die_llx $position] }
      east  { set location [list $die_urx $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port names that match any of the patterns, bus bits in order
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# A level may ask hold repair to keep some setup slack in hand
proc hold_setup_option {} {
  if {[info exists ::hold_setup_margin]} {
    return [list -setup_margin $::hold_setup_margin]
  }
  return {}
}
