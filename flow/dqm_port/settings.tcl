# Partition settings by stage

set uses_partition 0

# floorplan
set utilization 0.62
# The top's die-area limit leaves the partitions 243 rows of core (918.54 um).
# A partition whose cells need more stays at that height and runs fuller.
set max_core_rows 243
set sram_halo 20.0
set egress_channel 60.0
set core_margin_x 4.80
set core_margin_y 3.78
set site_width 0.48
set row_height 3.78
# The top's global router works in 7.2 um cells from the die origin. A
# partition whose edges fall inside a cell leaves that cell with no room for
# the pins on the edge, so the die is a whole number of cells.
set gcell_size 7.2
set sram_roles {
  skip    u_skip*
  link    u_link*
  payload u_payload*
}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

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
set grid_pin_layers TopMetal1

# scan
set scan_clocks {clk}
set scan_chain_ports {0 1 2 3}
set scan_pin_edge south
set scan_band 20.0
set scan_first_stage_patterns {*stage1*}
set scan_end_avoid_patterns {}
# Registers that stay off the chains: none in the partition
set scan_exclude_patterns {}

# placement
set place_density 0.70
# Plain flops are barred too, so that no repair brings one back into a chain
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1}
