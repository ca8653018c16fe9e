# Scan chains by location. The swapped flops are cut into strips across the
# edge that holds the scan pins, one chain a strip, and each chain runs out
# from the edge along one half of its strip and back along the other.

set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm scan_en] getNet]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands parallel to the pin edge, from the edge outwards
proc serpentine {flops along_index band} {
  set across_index [expr {1 - $along_index}]
  set keyed {}
  foreach flop $flops {
    set position [center $flop]
    set band_number [expr {[lindex $position $along_index] / $band}]
    set across [lindex $position $across_index]
    if {$band_number % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $band_number $across $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops that the swap made: scan twins on the scan_en port
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCE] getNet] eq $scan_enable} {
    lappend flops $inst
  }
}

# Strips run perpendicular to the pin edge
if {$scan_pin_edge in {south north}} {
  set across_index 0
} else {
  set across_index 1
}
set along_index [expr {1 - $across_index}]
set far_edge [expr {$scan_pin_edge in {north east}}]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

set keyed {}
foreach flop $flops {
  lappend keyed [list [lindex [center $flop] $across_index] $flop]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend sorted [lindex $item 1]
}

# Chains in the order of their scan_in pins along the edge
set pins {}
foreach chain $scan_chain_ports {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  lappend pins [list [expr {$across_index == 0 ? [$box xMin] : [$box yMin]}] $chain]
}
set chain_order {}
foreach item [lsort -integer -index 0 $pins] {
  lappend chain_order [lindex $item 1]
}

set count [llength $chain_order]
set total [llength $sorted]
set start 0
for {set strip 0} {$strip < $count} {incr strip} {
  set end [expr {($strip + 1) * $total / $count}]
  set members [lrange $sorted $start [expr {$end - 1}]]
  set start $end

  set half [expr {[llength $members] / 2}]
  set out [serpentine [lrange $members 0 [expr {$half - 1}]] $along_index $band]
  set back [lreverse [serpentine [lrange $members $half end] $along_index $band]]
  set order [concat $out $back]
  if {$far_edge} {
    set order [lreverse $order]
  }

  # A chain must not end on a synchroniser's first stage, nor on a register
  # that another clock domain reads, since its scan_out pin would add a
  # crossing. Such flops at the end move to the front.
  while {[llength $order] > 1} {
    set last [lindex $order end]
    set first_stage 0
    foreach pattern [concat $scan_first_stage_patterns $scan_end_avoid_patterns] {
      if {[string match $pattern [$last getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

  set chain [lindex $chain_order $strip]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$link]
      $output connect $previous
    }
    incr link
  }

  # The RTL ties scan_out low; the chain's last flop now drives it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain has [llength $order] flops"
}
