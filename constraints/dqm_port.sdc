# Uelzen-DQM port partition (dqm_port): constraints of the modes func, bist, capture and shift
#
# The mode comes from DQM_MODE (a Tcl or environment variable) and is func
# where neither is set. Every figure below is in ns and pF.

if {[info exists DQM_MODE]} {
  set mode $DQM_MODE
} elseif {[info exists ::env(DQM_MODE)]} {
  set mode $::env(DQM_MODE)
} else {
  set mode func
}
if {$mode ni {func bist capture shift}} {
  error "dqm_port.sdc: unknown mode '$mode'"
}
set functional [expr {$mode in {func bist}}]

# Clock of the shift group
# The top gives each partition the core clock in func and bist, and test_clk
# through the partition's group gate in capture and shift.
set period [expr {$functional ? 6.4 : 10.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode selection
# test_mode comes from the TAP's update stage at the top and only changes
# between modes. It bypasses the local reset synchroniser.
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports test_mode]

# BIST enable of the link, skip and payload SRAMs, low in func and high in
# bist. The macros' Liberty has no arc on this pin, so it marks the mode for
# the crossing and constant checks only.
set sram_bist_enable [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_BIST_EN"]
switch $mode {
  func {
    # Functional: the SRAMs take their functional ports
    set_case_analysis 0 $sram_bist_enable
  }
  bist {
    # BIST: the SRAMs take their BIST ports
    set_case_analysis 1 $sram_bist_enable
  }
  capture {
    # Capture: chains loaded from their functional inputs
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift: every scanned flop takes its chain input
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Each hop of a chain runs from a register in one partition to a register in
# the next (or in the top), through both partitions' pins and a channel of at
# most 30 um. Each partition keeps 40% of the period between its pin and its
# register, clock-to-output or setup included, and the channel gets the other
# 20%, so the outside of every pin is 60% of the period:
#   func and bist     0.6 x 6.4 = 3.84 ns, inside 2.56 ns
#   capture, shift    0.6 x 10  = 6.0 ns,  inside 4.0 ns
# The egress outputs reach the top's deq_* and eg_* ports across the north
# strip. The top's budget there is 3.2 ns from its mean clock arrival, and the
# partitions' registers are clocked up to about 0.7 ns after the top's, so
# with about 0.4 ns for the strip and its boundary-scan mux the inside of
# these outputs is 30% of the period (1.92 ns in func and bist). The scan and reset pins run along
# the corridor to the west end, and the top's side of those is the 60% too.
# The outside's minimum is 0, so hold inside the partition never leans on the
# top's wires.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.6 * $period}]

set data_inputs [get_ports {enq_in_valid enq_in_data* credit_in* time_in_valid time_in* drop_in_valid drop_in_data* drop_out_ready bist_cmd_in* bist_stat_in* deq_valid eg_ready port_id* scan_in*}]
set data_outputs [get_ports {enq_out_valid enq_out_data* credit_out* time_out_valid time_out* drop_in_ready drop_out_valid drop_out_data* bist_cmd_out* bist_stat_out* scan_out*}]
set egress_outputs [get_ports {deq_ready eg_valid eg_data*}]
set egress_outside [expr {0.7 * $period}]

set_input_delay {*}$core -max $outside $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max $outside $data_outputs
set_output_delay {*}$core -min 0.0 $data_outputs
set_output_delay {*}$core -max $egress_outside $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs

# scan_en is held in capture and shift, and timed like data in func and bist
if {$functional} {
  set_input_delay {*}$core -max $outside [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Reset
# rst_n is asserted asynchronously and released through the local
# synchroniser, so hold is not checked. Its bound is the partition's 40% of
# the period, as for a data pin. In capture and shift the synchroniser is
# bypassed and the pin reaches every scanned flop.
# Reset pin belongs to no clock: bound its spread instead
set_max_delay [expr {0.4 * $period}] -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous, so hold does not apply
set_false_path -hold -from [get_ports rst_n]
