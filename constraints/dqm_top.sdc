# Uelzen-DQM top level (dqm_top): constraints of the modes func, bist, capture and shift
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
  error "dqm_top.sdc: unknown mode '$mode'"
}
set functional [expr {$mode in {func bist}}]

# Core and APB clocks
if {$functional} {
  create_clock -name clk -period 6.4 [get_ports clk]
  create_clock -name pclk -period 20.0 [get_ports pclk]
}

# Test clock
# In capture and shift the clock muxes give test_clk to every clk and pclk
# flop. In shift it passes the five group gates in turn, and we time it as if
# all groups took the same edge, so no generated clock is needed.
if {!$functional} {
  create_clock -name test_clk -period 10.0 [get_ports test_clk]
}

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode selection
# The TAP holds test_mode in an update-stage flop. It selects test_clk at
# every clock mux and bypasses the reset synchronisers, so it is constant in
# every mode and we hold it at the buffer that fans it out.
set_case_analysis [expr {$functional ? 0 : 1}] [get_pins u_tap/u_test_mode_buf/X]

# EXTEST drives the output pins from the boundary-scan update stages. Only the
# board test uses it, at tck speed, so no mode here times that path.
set_case_analysis 0 [get_pins u_tap/u_extest_buf/X]

# BIST enable of the top's four SRAMs, low in func and high in bist. The
# macros' Liberty has no arc on this pin, so it marks the mode for the
# crossing and constant checks only.
set sram_bist_enable [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_BIST_EN"]
switch $mode {
  func {
    # Functional: the SRAMs take their functional ports, and scan is off
    set_case_analysis 0 $sram_bist_enable
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # BIST: the SRAMs take their BIST ports, and scan is off
    set_case_analysis 1 $sram_bist_enable
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Capture: every group gate open, chains loaded from their functional inputs
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift: every scanned flop takes its chain input
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Clocks idle in a mode
# The clock muxes select by test_mode, so the clock that a mode leaves out
# reaches nothing. The tester or board holds it low, and we say so to keep
# its port out of the unconstrained inputs.
if {$functional} {
  set_case_analysis 0 [get_ports test_clk]
} else {
  set_case_analysis 0 [get_ports {clk pclk}]
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

if {$functional} {
  set core [at_mean_arrival clk]

  # Ingress from the buffer manager
  set_input_delay {*}$core -max 2.6 [get_ports {in_valid in_data*}]
  set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data*}]
  set_output_delay {*}$core -max 2.6 [get_ports in_ready]
  set_output_delay {*}$core -min 0.0 [get_ports in_ready]

  # Drops to the buffer manager
  set_input_delay {*}$core -max 2.6 [get_ports drop_ready]
  set_input_delay {*}$core -min 0.0 [get_ports drop_ready]
  set_output_delay {*}$core -max 2.6 [get_ports {drop_valid drop_handle*}]
  set_output_delay {*}$core -min 0.0 [get_ports {drop_valid drop_handle*}]

  # Time of day
  set_input_delay {*}$core -max 3.5 [get_ports {tod_valid tod_time*}]
  set_input_delay {*}$core -min 0.0 [get_ports {tod_valid tod_time*}]
  set_output_delay {*}$core -max 3.5 [get_ports tod_ready]
  set_output_delay {*}$core -min 0.0 [get_ports tod_ready]

  # Dequeue requests from the MACs
  set_input_delay {*}$core -max 3.2 [get_ports deq_valid*]
  set_input_delay {*}$core -min 0.0 [get_ports deq_valid*]
  set_output_delay {*}$core -max 3.2 [get_ports deq_ready*]
  set_output_delay {*}$core -min 0.0 [get_ports deq_ready*]

  # Egress descriptors to the MACs
  set_input_delay {*}$core -max 3.2 [get_ports eg_ready*]
  set_input_delay {*}$core -min 0.0 [get_ports eg_ready*]
  set_output_delay {*}$core -max 3.2 [get_ports {eg_valid* eg_data*}]
  set_output_delay {*}$core -min 0.0 [get_ports {eg_valid* eg_data*}]

  # Scan ports in the functional modes
  # scan_en is held low here. The layout flow frees it, so the chains are
  # also timed at the core clock there. The tester drives the scan pins, and
  # we give it a fifth of the period.
  set_input_delay {*}$core -max 1.28 [get_ports {scan_en scan_in*}]
  set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$core -max 1.28 [get_ports scan_out*]
  set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

  # APB
  set apb [at_mean_arrival pclk]
  set_input_delay {*}$apb -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set_output_delay {*}$apb -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
} else {
  set test [at_mean_arrival test_clk]

  # Functional ports in the test modes
  # The tester drives and strobes them on test_clk. With no budget in the
  # specification we give the outside 40% of the period, as a partition does.
  set test_inputs [get_ports {in_valid in_data* drop_ready tod_valid tod_time* deq_valid* eg_ready* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set test_outputs [get_ports {in_ready drop_valid drop_handle* tod_ready deq_ready* eg_valid* eg_data* apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$test -max 4.0 $test_inputs
  set_input_delay {*}$test -min 0.0 $test_inputs
  set_output_delay {*}$test -max 4.0 $test_outputs
  set_output_delay {*}$test -min 0.0 $test_outputs

  # Scan chains
  # The chains of partition 3 cross the whole corridor, so the tester keeps a
  # fifth of the period.
  set_input_delay {*}$test -max 2.0 [get_ports scan_in*]
  set_input_delay {*}$test -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$test -max 2.0 [get_ports scan_out*]
  set_output_delay {*}$test -min 0.0 [get_ports scan_out*]
}

# TAP
# The board changes tms and tdi on the falling edge of tck and samples tdo on
# the rising one. tdo leaves a falling-edge flop, so it has half a period less
# the output delay.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 50.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 20.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a synchroniser
# of its own clock. The bound keeps its skew across the block within the
# shortest period of the mode. In capture and shift the synchronisers are
# bypassed and the pins reach every scanned flop.
set reset_bound [expr {$functional ? 6.4 : 10.0}]
# Reset pins belong to no clock: bound their spread instead
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
# Assertion is asynchronous, so hold does not apply
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# Clock domain crossings
# clk, pclk and tck are asynchronous. Every crossing passes a synchroniser or
# a word held stable while one passes, so hold is not checked, and the bound
# is the shorter period of the pair so that the word settles within one cycle
# of either side. The boundary-scan cells sample the pins and core outputs on
# tck in Capture-DR only, which makes them crossings too.
if {$functional} {
  # APB request and held address and data into the core
  set_max_delay 6.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # APB request synchroniser and held words
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # Acknowledge, busy, core reset and held answer back to APB
  set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # Acknowledge synchroniser and held answer
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # Scan data into the APB flops, which scan_en deselects in these modes.
  # scan_in changes only in the test modes, where those flops run on
  # test_clk, so the bound is that clock's period.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks pclk]

  # BIST start from the TAP into the core. The bound starts at the TAP's
  # registers, not at the tck clock, so that tdi and tms stay inputs of tck.
  set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock tck] -to [get_clocks clk]
  # BIST start synchroniser
  set_false_path -hold -from [all_registers -clock tck] -to [get_clocks clk]
  # BIST status synchronisers and boundary-scan capture of the core pins. The
  # pins' input delays count from the core clock's tree, which takes about
  # 3.5 ns of a 6.4 ns bound before any wire, so this pair gets 20 ns like
  # the APB pins. The status word is static long before the TAP reads it,
  # and a pin is only captured for a test that holds it steady.
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # Synchronised, or sampled only in Capture-DR
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

  # Boundary-scan capture of the APB pins
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tck]
  # Sampled only in Capture-DR
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks tck]
} else {
  # BIST start from the TAP's registers into the core
  set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock tck] -to [get_clocks test_clk]
  # BIST start synchroniser
  set_false_path -hold -from [all_registers -clock tck] -to [get_clocks test_clk]
  # BIST status synchronisers and boundary-scan capture of the core pins.
  # As in func, the pins' input delays count from the test clock's tree
  # (about 3.5 ns), so this pair gets 20 ns, and a pin is only captured for
  # a test that holds it steady.
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks tck]
  # Synchronised, or sampled only in Capture-DR
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks tck]
}
