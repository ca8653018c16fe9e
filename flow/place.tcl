# Placement: a first pass for the scan stitch, then timing-driven placement,
# repair and legalization

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Hop wires between partitions cross their channel straight, where no cell
# can stand, so the repairs leave them alone.
set hop_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_blocks 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_blocks 0
      break
    }
  }
  if {$between_blocks} {
    set_dont_touch [get_nets [$net getName]]
    incr hop_nets
  }
}
puts "place: $hop_nets nets between blocks kept as wires"

# Chains are stitched on a placement by wire length alone
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

global_placement -timing_driven -density $place_density

# SRAM read data arrives late in the cycle (over 5.2 ns of the 6.4 ns at the
# slow corner), so the flop that takes it is moved to the macro's pin, just
# outside the halo, before the repairs buffer the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set sram_flops 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach output [$sram getITerms] {
    set net [$output getNet]
    if {![string match A_DOUT* [[$output getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$output getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set halo [expr {round($sram_halo * $dbu)}]
    set to_bottom [expr {[$pin yMin] - [$box yMin]}]
    set to_top [expr {[$box yMax] - [$pin yMax]}]
    set to_left [expr {[$pin xMin] - [$box xMin]}]
    set to_right [expr {[$box xMax] - [$pin xMax]}]
    if {min($to_bottom, $to_top) <= min($to_left, $to_right)} {
      set flop_x $pin_x
      if {$to_bottom < $to_top} {
        set flop_y [expr {[$box yMin] - $halo - $row_height}]
      } else {
        set flop_y [expr {[$box yMax] + $halo}]
      }
    } else {
      # Upright SRAM: pins on a side edge
      set flop_y $pin_y
      if {$to_left < $to_right} {
        set flop_x [expr {[$box xMin] - $halo}]
      } else {
        set flop_x [expr {[$box xMax] + $halo}]
      }
    }
    # Timing-driven placement may already have buffered the wire: follow it
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets current]
      foreach load [$current getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $sram} {
          continue
        }
        set master_name [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
          $cell setLocation [expr {$flop_x < $pin_x ? $flop_x - [[$cell getMaster] getWidth] : $flop_x}] $flop_y
          foreach term [$cell getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend nets [$term getNet]
            }
          }
        } elseif {[[$load getMTerm] getName] eq "D" && [$cell findITerm CLK] ne "NULL"} {
          set width [[$cell getMaster] getWidth]
          if {$flop_x == $pin_x} {
            set cell_x [expr {$pin_x - $width / 2}]
          } elseif {$flop_x < $pin_x} {
            set cell_x [expr {$flop_x - $width}]
          } else {
            set cell_x $flop_x
          }
          $cell setLocation $cell_x $flop_y
          incr sram_flops
        }
      }
    }
  }
}
puts "place: $sram_flops SRAM read flops moved to their pins"
detailed_placement
estimate_parasitics -placement

# Constant inputs
# Synthesis ties every constant input of a level to one tie cell, and at the
# top that net spread over millimetres and broke the slew limit. Where the
# level asks for it, each load gets a tie cell of its own beside it.
if {[info exists split_tie_cells] && $split_tie_cells} {
  repair_tie_fanout sg13g2_tiehi/L_HI
  repair_tie_fanout sg13g2_tielo/L_LO
}

# Hold at the chains' first flops
# In capture and shift a chain's first flop takes scan_in on test_clk, whose
# tree reaches it later than the functional view shows. A delay cell at each
# scan_in pin covers that, and the tester's setup budget leaves room for it.
if {[info exists scan_in_delay_cell]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $scan_in_delay_cell -net [[$bterm getNet] getName] \
      -buffer_name ${plain}_hold -net_name ${plain}_hold
  }

  # Setup repair at the core clock would size the delay cells back to buffers
  foreach inst [$block getInsts] {
    if {[string match scan_in*_hold* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# A buffer at every port, so that the level's pins see one known load and
# drive
buffer_ports

# Slew, load and fanout, which also gives scan_en its buffer tree. A level
# may also bound the unbuffered wire, where sign-off reads long wires' slews
# above the flow's estimate.
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
detailed_placement
improve_placement
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
save_stage place 1

# Congestion of a trial global route, for the report only
source $flow_dir/$level/route_settings.tcl
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
