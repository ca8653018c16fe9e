# Scan flops in place of the registers of the level's scan clocks

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The tool's own scan replacement crashes once a grid exists on this kit, so the
# swap is done here on the database: new instance, same connections, old one removed.
set swapped 0
set kept_by_rule 0
foreach register [all_registers -edge_triggered -clock [get_clocks $scan_clocks]] {
  set name [get_full_name $register]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept_by_rule
    continue
  }
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan: $swapped flops swapped, $kept plain flops kept ($kept_by_rule by scan_exclude_patterns)"
