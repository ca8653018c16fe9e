# Floorplan and scan check of a placed level, run by openroad -exit
#
# Environment: LEVEL (dqm_port or dqm_top), DEF (default build/LEVEL/place.def),
# and for the top PORT_LEF and PORT_LIB_SLOW (default build/dqm_port/...).
# Prints one line per check and exits 1 if any fails or cannot run.

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc result {ok key detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $key: $detail"
  } else {
    incr failed
    puts "FAIL $key: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Gap between two boxes in microns, 0 where they touch or overlap
proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [um [expr {hypot($dx, $dy)}]]
}

# Edge of the die that a port's pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  return $edges
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Every matching port lies on the edge and, if given, within an x range
proc check_side {key patterns edge {low {}} {high {}}} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach bterm $ports {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$edge ni [pin_edge $bterm] || ($low ne "" && ($x < $low || $x > $high))} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {[llength $ports] > 0 && [llength $wrong] == 0}] $key \
    "[llength $ports] pins on the $edge edge, wrong: [lrange $wrong 0 5]"
}

proc run_checks {} {
  global root_dir
  set level $::env(LEVEL)
  set def [env_or DEF $root_dir/build/$level/place.def]
  load_lefs
  load_liberty
  read_def $def
  set ::env(DQM_MODE) func
  read_sdc $root_dir/constraints/$level.sdc

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # Placement and utilization
  set unplaced 0
  set cell_area 0.0
  set sram_area 0.0
  set partition_area 0.0
  set srams {}
  set partitions {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams $inst
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isBlock]} {
      lappend partitions $inst
      set partition_area [expr {$partition_area + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
  result [expr {$unplaced == 0}] placed "$unplaced instances without a place"

  # The top's utilization counts its own area: the core less the partitions
  set own_area [expr {$core_area - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $own_area}]
  result [expr {$utilization >= 58.0 && $utilization <= 66.0}] utilization_$level \
    [format "%.1f%% of %.0f um2 (target 62, 58 to 66 at placement)" $utilization $own_area]

  # Macros inside the core, on the manufacturing grid, apart from each other
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set misplaced {}
  foreach macro [concat $srams $partitions] {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax] || $x % $grid || $y % $grid} {
      lappend misplaced [$macro getName]
    }
  }
  result [expr {[llength $misplaced] == 0}] macros_inside "outside the core or off grid: $misplaced"

  # SRAM halos of 20 um and channels of 40 um
  set too_close {}
  foreach sram $srams {
    foreach cell $cells {
      if {[gap [$sram getBBox] [$cell getBBox]] < 20.0 - 0.01} {
        lappend too_close "[$cell getName] by [$sram getName]"
        break
      }
    }
  }
  result [expr {[llength $too_close] == 0}] sram_halo "cells within 20 um: [lrange $too_close 0 3]"
  set narrow {}
  foreach a $srams {
    foreach b [concat $srams $partitions] {
      if {$a ne $b && [gap [$a getBBox] [$b getBBox]] < 40.0 - 0.01} {
        lappend narrow "[$a getName]-[$b getName] [format %.1f [gap [$a getBBox] [$b getBBox]]]"
      }
    }
  }
  result [expr {[llength $narrow] == 0}] sram_channel "under 40 um: [lrange $narrow 0 3]"

  # SRAM pins, all on the macro's bottom edge, face the logic: at least a
  # channel's width of free core lies in front of the pin edge, whichever way
  # the macro is turned
  set facing {}
  foreach sram $srams {
    set box [$sram getBBox]
    set direction [dict get {R0 south MX north R180 north MY south R90 east MXR90 east R270 west MYR90 west} [$sram getOrient]]
    switch $direction {
      south { set room [expr {[$box yMin] - [$core yMin]}] }
      north { set room [expr {[$core yMax] - [$box yMax]}] }
      east  { set room [expr {[$core xMax] - [$box xMax]}] }
      west  { set room [expr {[$box xMin] - [$core xMin]}] }
    }
    foreach other [concat $srams $partitions] {
      if {$other eq $sram} {
        continue
      }
      set near [$other getBBox]
      if {$direction in {south north} && ([$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax])} {
        continue
      }
      if {$direction in {east west} && ([$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax])} {
        continue
      }
      switch $direction {
        south { set gap [expr {[$box yMin] - [$near yMax]}] }
        north { set gap [expr {[$near yMin] - [$box yMax]}] }
        east  { set gap [expr {[$near xMin] - [$box xMax]}] }
        west  { set gap [expr {[$box xMin] - [$near xMax]}] }
      }
      if {$gap >= 0} {
        set room [expr {min($room, $gap)}]
      }
    }
    if {[um $room] < 40.0 - 0.01} {
      lappend facing "[$sram getName] [$sram getOrient] [format %.1f [um $room]] um"
    }
  }
  result [expr {[llength $srams] > 0 && [llength $facing] == 0}] sram_orientation \
    "[llength $srams] SRAMs, pins facing under 40 um of core: $facing"

  if {$level eq "dqm_port"} {
    check_partition_pins
  } else {
    check_top_layout $partitions $srams
  }

  # Routing layers: the specification's top layer in the flow and on the
  # pins, and no supply shape on TopMetal2
  set top_layer [expr {$level eq "dqm_port" ? "Metal5" : "TopMetal1"}]
  result [expr {$::max_routing_layer eq $top_layer}] routing_layers \
    "flow routes up to $::max_routing_layer, the specification allows $top_layer"
  set tech [ord::get_db_tech]
  set top_number [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins {}
  foreach bterm [ports_matching *] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  result [expr {[llength $high_pins] == 0}] pin_layers "pins above $top_layer: [lrange $high_pins 0 5]"
  set topmetal2 0
  set supply_pins 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr topmetal2
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            incr supply_pins
          }
        }
      }
    }
  }
  result [expr {$topmetal2 == 0 && $supply_pins >= 2}] supply_layers \
    "$topmetal2 supply shapes on TopMetal2, $supply_pins supply pins on TopMetal1"

  check_scan $level
}

proc check_partition_pins {} {
  set block [ord::get_db_block]

  # Hop pins on the west and east edges, each with its partner at the same height
  set unmatched {}
  set count 0
  foreach bterm [ports_matching {enq_* credit_* time_* drop_* bist_*}] {
    set name [$bterm getName]
    set partner [$block findBTerm [string map {_in_ _out_ _in[ _out[ _out_ _in_ _out[ _in[} $name]]
    set edge [pin_edge $bterm]
    if {$partner eq "NULL" || $edge ni {west east}} {
      lappend unmatched $name
      continue
    }
    set here [$bterm getBBox]
    set there [$partner getBBox]
    if {[$here yMin] != [$there yMin] || [pin_edge $partner] eq $edge || [pin_edge $partner] ni {west east}} {
      lappend unmatched $name
    }
    incr count
  }
  result [expr {$count > 0 && [llength $unmatched] == 0}] hop_pins \
    "$count hop pins, not paired at one height across the partition: [lrange $unmatched 0 5]"
  check_side egress_pins {deq_* eg_*} north
  check_side corridor_pins {clk rst_n test_mode scan_* port_id*} south
}

proc check_top_layout {partitions srams} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Four partitions in R0 in one row, channels of at most 30 um, the corridor
  # about 50 um and the strip about 20 um
  set order {}
  foreach partition $partitions {
    lappend order [list [[$partition getBBox] xMin] $partition]
  }
  set row_ok [expr {[llength $partitions] == 4}]
  set previous {}
  set channels {}
  foreach item [lsort -integer -index 0 $order] {
    set partition [lindex $item 1]
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0" || ($previous ne "" && [$box yMin] != [$previous yMin])} {
      set row_ok 0
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      lappend channels [format %.1f $channel]
      if {$channel > 30.0 || $channel < 0} {
        set row_ok 0
      }
    }
    set previous $box
  }
  # Outline of 5:1, within 2%
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect / 5.0 - 1.0) <= 0.02}] outline \
    [format "die %.1f x %.1f um, %.2f:1 (5:1 within 2%%)" [um [$die dx]] [um [$die dy]] $aspect]

  set corridor [um [expr {[$previous yMin] - [$core yMin]}]]
  set strip [um [expr {[$core yMax] - [$previous yMax]}]]
  result $row_ok partition_row "channels $channels um, all R0 in one row"
  result [expr {$corridor >= 40.0 && $corridor <= 60.0 && $strip >= 15.0 && $strip <= 30.0}] corridor \
    [format "corridor %.1f um, north strip %.1f um" $corridor $strip]

  # The west region ends where partition 0 begins
  set first [lindex [lsort -integer -index 0 $order] 0 1]
  set west_end [um [[$first getBBox] xMin]]
  check_side ingress_pins {in_* drop_* tod_*} south 0 $west_end
  check_side west_pins {apb_* pclk presetn tck trst_n tms tdi tdo test_clk scan_* clk rst_n} west
  foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] all port
    set box [$partition getBBox]
    set bits [list "deq_valid\\\[$port\\\]" "deq_ready\\\[$port\\\]" "eg_valid\\\[$port\\\]" "eg_ready\\\[$port\\\]"]
    for {set bit [expr {32 * $port}]} {$bit < 32 * $port + 32} {incr bit} {
      lappend bits "eg_data\\\[$bit\\\]"
    }
    check_side egress_pins_$port $bits north [um [$box xMin]] [um [$box xMax]]
  }
}

# Loads of a net, followed through buffers and inverters, as inst/pin names
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Driver of a net, followed back through buffers and inverters
proc driver_through_buffers {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

# Follows a chain from a net through scan inputs, buffers passed over. Ends
# with the flops in order and the number of scan inputs after the last one.
proc trace_chain {net} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match */SCD $load]} {
        lappend next [$block findInst [string range $load 0 end-4]]
      }
    }
    if {[llength $next] != 1} {
      return [list $flops [llength $next]]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      return [list $flops loop]
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $flops 0]
    }
  }
}

proc check_scan {level} {
  set block [ord::get_db_block]
  source [file join $::root_dir flow $level settings.tcl]

  # Chains of the level's own group
  set chained {}
  set lengths {}
  set bad {}
  foreach chain $scan_chain_ports {
    set input [$block findBTerm "scan_in\[$chain\]"]
    lassign [trace_chain [$input getNet]] flops stop
    set output [$block findBTerm "scan_out\[$chain\]"]
    set last [lindex $flops end]
    if {[llength $flops] == 0 || $stop ne "0" ||
        [driver_through_buffers [$output getNet]] ne "[$last getName]/Q"} {
      lappend bad "chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    foreach pattern $scan_first_stage_patterns {
      if {[string match $pattern [$last getName]]} {
        lappend bad "chain $chain ends on [$last getName]"
      }
    }
    lappend lengths [llength $flops]
    foreach flop $flops {
      dict incr chained [$flop getName]
    }
  }

  # Every register of the group's clocks is on exactly one chain, and no other
  set group {}
  set excluded 0
  foreach register [all_registers -edge_triggered -clock [get_clocks $scan_clocks]] {
    set inst [$block findInst [get_full_name $register]]
    set kept_off 0
    foreach pattern $scan_exclude_patterns {
      if {$inst ne "NULL" && [string match $pattern [$inst getName]]} {
        set kept_off 1
      }
    }
    if {$kept_off} {
      incr excluded
      continue
    }
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set group [$inst getName] 1
    }
  }
  set missing 0
  foreach name [dict keys $group] {
    if {![dict exists $chained $name] || [dict get $chained $name] != 1} {
      incr missing
    }
  }
  set outside 0
  foreach name [dict keys $chained] {
    if {![dict exists $group $name]} {
      incr outside
    }
  }
  result [expr {[llength $lengths] == 4 && [llength $bad] == 0}] scan_chains \
    "[llength $lengths] chains of lengths $lengths [lrange $bad 0 3]"
  result [expr {[dict size $group] > 0 && $missing == 0 && $outside == 0}] scan_group \
    "[dict size $group] registers of $scan_clocks, $missing not on one chain, $outside chained from outside the group, $excluded kept off by scan_exclude_patterns"

  # The partitions' chains pass the top's pins 4 to 19 straight to their own
  if {$level eq "dqm_top"} {
    set wrong {}
    for {set chain 4} {$chain < 20} {incr chain} {
      set port [expr {($chain - 4) / 4}]
      set pin [expr {$chain % 4}]
      set target "u_port$port/scan_in\[$pin\]"
      set reached [loads_through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
      set driver [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
      if {$reached ne [list $target] || $driver ne "u_port$port/scan_out\[$pin\]"} {
        lappend wrong $chain
      }
    }
    result [expr {[llength $wrong] == 0}] partition_chains "chains not straight to their partition: $wrong"
  }

  # scan_en reaches every scan enable through a tree of fanout 8 at most
  set enable [[$block findBTerm scan_en] getNet]
  set nets [list $enable]
  set widest 0
  set enables 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  result [expr {$widest <= 8 && $enables >= [dict size $chained]}] scan_enable_tree \
    "$enables scan enables under scan_en, widest fanout $widest"
}

# The flow's own views and settings, which are held to the same targets
if {[catch {source $root_dir/flow/common.tcl; run_checks} message]} {
  result 0 check_floorplan "could not run: $message"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
