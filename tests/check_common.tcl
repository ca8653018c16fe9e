# Loading of the flat routed block for the timing and clock checks

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root_dir/build"}]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set partitions {u_port0 u_port1 u_port2 u_port3}
set corners {slow fast}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Figures carry a prefix, so that make can show them apart from the tool's own lines
proc figure {text} {
  puts "FIGURE $text"
}

# A check ends on exactly one verdict line, and any error on the way is a failure
proc finish {name failures} {
  if {[llength $failures] == 0} {
    puts "CHECK $name PASS"
    exit 0
  }
  puts "CHECK $name FAIL: [join $failures {; }]"
  exit 1
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "CHECK $name FAIL: cannot run: [lindex [split $message \n] 0]"
    exit 1
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# The platform's copy of a view where it has one, as the layout used
proc view_file {kind name} {
  global platform kit
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  if {[string match sg13g2_* $name]} {
    return [require_file $kit/sg13g2_stdcell/$kind/$name]
  }
  return [require_file $kit/sg13g2_sram/$kind/$name]
}

# Both levels linked as netlists, each copy of the partition annotated with
# the partition's own parasitics. The LEFs make the SRAMs macros, so the SDC's
# mean clock arrival leaves them out as it does in the layout.
proc load_flat {mode} {
  global build_dir sram_masters partitions corners root_dir
  read_lef [view_file lef sg13g2_tech.lef]
  read_lef [view_file lef sg13g2_stdcell.lef]
  foreach master $sram_masters {
    read_lef [view_file lef $master.lef]
  }

  define_corners {*}$corners
  foreach corner $corners {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    read_liberty -corner $corner [view_file lib sg13g2_stdcell_$cell_suffix.lib]
    foreach master $sram_masters {
      read_liberty -corner $corner [view_file lib ${master}_$suffix.lib]
    }
  }

  read_verilog [require_file $build_dir/dqm_port/final.v]
  read_verilog [require_file $build_dir/dqm_top/final.v]
  link_design -hier dqm_top

  foreach corner $corners {
    read_spef -corner $corner [require_file $build_dir/dqm_top/final_$corner.spef]
    foreach partition $partitions {
      read_spef -corner $corner -path $partition [require_file $build_dir/dqm_port/final_$corner.spef]
    }
  }

  set ::env(DQM_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [require_file $root_dir/constraints/dqm_top.sdc]
  set_propagated_clock [all_clocks]
  top_port_reference $mode
}

# The top's port budgets count from the mean clock arrival of the top's own
# registers, as its sign-off computes it with the partitions as timing views.
# Read flat, the SDC would take the mean over the partitions' registers too,
# which moves every port budget, so the SDC is read again with each clock's
# reference pin chosen among the top's registers: the one nearest their mean
# arrival at every corner.
proc top_port_reference {mode} {
  global root_dir corners
  set sdc [require_file $root_dir/constraints/dqm_top.sdc]
  set file [open $sdc]
  set text [read $file]
  close $file
  set helper_line [regexp -line -inline {^source [^\n]*sdc\.tcl$} $text]
  if {[llength $helper_line] != 1} {
    error "the top's SDC does not source the port budget helper on a line of its own"
  }

  foreach clock [regexp -all -inline {at_mean_arrival [a-z_]+} $text] {
    set name [lindex $clock 1]
    if {[info exists ::top_reference($name)] || [llength [get_clocks -quiet $name]] == 0} {
      continue
    }
    set pins {}
    foreach pin [clock_flop_pins $name] {
      if {[group_of [get_full_name $pin]] == 0} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    foreach corner $corners {
      set total 0.0
      set counted 0
      foreach pin $pins {
        # Registers on the clock's falling edge have no rising arrival here
        if {[catch {clock_arrival $pin $name $corner} arrival]} {
          continue
        }
        lassign $arrival early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
          continue
        }
        set middle($corner,$pin) [expr {($early + $late) / 2.0}]
        set total [expr {$total + $middle($corner,$pin)}]
        incr counted
      }
      if {$counted == 0} {
        error "no top register of $name has a rising arrival at $corner"
      }
      set mean($corner) [expr {$total / $counted}]
    }
    set best {}
    foreach pin $pins {
      set off 0.0
      foreach corner $corners {
        if {![info exists middle($corner,$pin)]} {
          set off Inf
          break
        }
        set off [expr {max($off, abs($middle($corner,$pin) - $mean($corner)))}]
      }
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $pin]
      }
    }
    set ::top_reference($name) [get_full_name [lindex $best 1]]
    figure [format "port reference of %s: %s, %d top registers, mean %s" $name $::top_reference($name) [llength $pins] \
      [join [lmap corner $corners { format "%.3f ns (%s)" $mean($corner) $corner }] ", "]]
    array unset middle
  }

  proc ::at_mean_arrival {clock} {
    if {![info exists ::top_reference($clock)]} {
      return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin [get_pins $::top_reference($clock)]]
  }
  set copy /tmp/dqm_top_flat_[pid].sdc
  set file [open $copy w]
  puts $file [regsub -line {^source [^\n]*sdc\.tcl$} $text "# helper replaced by the top's own reference pins"]
  close $file
  read_sdc $copy
  file delete $copy
  set_propagated_clock [all_clocks]
}

# Shift group of a hierarchical pin or instance name: 0 for the top, 1 to 4
# for the partitions
proc group_of {name} {
  if {[regexp {^u_port([0-3])/} $name -> index]} {
    return [expr {$index + 1}]
  }
  return 0
}

# Early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

# Greatest rising or falling slew at a pin, at one corner
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 5 $pin}
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]]
  if {[llength $values] == 0} {
    error "no slew at [get_full_name $pin] ($corner)"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Clock pins of the flops that a clock reaches, SRAMs and clock gates left out.
# all_registers -clock also returns flops of other clocks here, so each pin's
# own clocks decide.
proc clock_flop_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap found_clock [get_property $pin clocks] { get_property $found_clock name }]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match *slgcp* $cell]} {
      continue
    }
    lappend found $pin
  }
  return $found
}
