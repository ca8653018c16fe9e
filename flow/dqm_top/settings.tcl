# Top-level settings by stage

set uses_partition 1

# floorplan
set sram_halo 20.0
set sram_channel 40.0
# Logic between the two upright SRAMs, whose pin rows face each other
set upright_channel 145.0
# Rows stop short of macros and partitions, so no Metal1 rail abuts an
# obstruction.
set row_cut_halo 0.96
# Partition edges stay on the global router's 7.2 um cells, and the
# partition's bottom also on the Metal3 tracks (0.42 um), hence steps of 50.4.
set gcell_size 7.2
set partition_channel 14.4
set partition_y_step 50.4
set corridor_height 46.0
set strip_height 20.0
# The outline takes the die area that the specification allows, less a
# margin for rounding, at the height that the partitions, the corridor and
# the strip need. Its width, and with it the west region, follows.
set die_area 5330000.0
set core_margin_x 4.80
set core_margin_y 3.78
set row_height 3.78
set sram_roles {
  cfg    u_cfg_ram*
  bucket u_bucket_ram*
  admit  u_admit_ram*
  drops  u_drops_ram*
}
set partition_pattern u_port*

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# power grid
# Metal5 straps run along the rails, so each must lie over a rail of its own
# net or it blocks the rail's vias up to TopMetal1. Rails of one net repeat
# every two rows, and the VDD and VSS straps stand an odd number of rows apart.
set rail_width 0.44
set metal5_strap_width 4.0
set metal5_strap_pitch [expr {14 * $row_height}]
set metal5_strap_offset [expr {4 * $row_height}]
set sram_strap_pitch 12.0
set sram_strap_offset 4.0
set topmetal1_strap_width 10.0
set topmetal1_strap_pitch 80.0
set topmetal1_strap_offset 20.0
set metal4_strap_width 2.0
set metal4_strap_pitch 60.0
set metal4_strap_offset 10.0
set metal4_end_inset 2.0
set grid_pin_layers TopMetal1
# Upright SRAMs' own TopMetal1 straps, and how many of each net must reach
# the core grid
set upright_strap_width 4.0
set upright_strap_pitch 20.0
set upright_strap_offset 3.0
set upright_joints_needed 3
set upright_clearance 3.0
# Metal5 bridges across each column, one every so many um of each net, and
# how far short of the column's top a core strap may end and still serve
set upright_bridge_pitch 40.0
set upright_strap_reach 10.0

# scan
set scan_clocks {clk pclk}
set scan_chain_ports {0 1 2 3}
set scan_pin_edge west
set scan_band 20.0
set scan_first_stage_patterns {*stage1*}
# Registers that another clock domain reads, kept off the chains' last place
set scan_end_avoid_patterns {
  u_apb/request_* u_apb/answer_* u_apb/acknowledge* u_apb/core_busy*
  u_clock_reset/u_core_reset_sync/* u_clock_reset/u_apb_reset_sync/*
  u_bist/done* u_bist/fail* u_bist/running*
}
# Registers that stay off the chains: the shift sequencer turns the groups'
# clocks on and off during shift, so it must keep its state while the chains
# move
set scan_exclude_patterns {u_clock_reset/u_shift_sequencer/*}
# Delay cell at each scan_in pin, for hold at the chains' first flops on test_clk
set scan_in_delay_cell sg13g2_dlygate4sd3_1
# One tie cell a constant input, beside its load
set split_tie_cells 1

# placement
# The west region holds about 350,000 um2 of cells beside its SRAMs, so the
# placer packs it tighter than the stock density and spills less into the
# corridor and the strip
set place_density 0.90
# A reset net along the strip, 1.9 mm between two buffers, read 2.509 ns of
# slew in sign-off against 2.507 while the flow saw it within the limit
set max_wire_length 1000.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
