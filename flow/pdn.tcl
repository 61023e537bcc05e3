# Power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan.odb
set block [ord::get_db_block]

# Connect the supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
#
# TopMetal1 straps carry the supplies straight down to the rails through via stacks and end in the block's pins.
# Metal5 stays free over the logic, because it is the only signal layer that crosses a macro.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' upright Metal4 supply pins with Metal5 straps
#
# VDD! lies in the lower 39 to 47 um of each macro and VDDARRAY! above it, so a 20 um pitch crosses both.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} -orient {R0 MX} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that the grid reaches every macro, before the cells are placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_pdn.odb
