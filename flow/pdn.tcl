# Power grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# Supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# SRAM supply pins run upright on Metal4 and take the Metal5 straps across the
# macro. A level with upright SRAMs gives those a grid of its own.
# The pins are bars about 39 um long along the pin edge, and at the core's
# strap pitch a single strap crossed each, which gave the top's worst IR drop
# at an SRAM pin in shift. The straps over a macro are therefore denser.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Grid of the level's core
source $flow_dir/$level/pdn.tcl

# Each supply is whole from its pins, which for the top are the chip grid's taps
check_power_grid -net VDD -fed_at_ports
check_power_grid -net VSS -fed_at_ports
save_stage pdn
