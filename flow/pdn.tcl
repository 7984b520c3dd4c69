# Power grid

# Join the supply pins of cells and SRAMs
# The SRAM's array supply VDDARRAY! runs from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of rails and TopMetal1 straps, pinned on TopMetal1
# Metal5 straps are left off the cell rows: lying parallel to the rails, they
# cut the rails' via stacks to TopMetal1 within a few rows of each strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $core_strap_tm1 width] \
  -pitch [dict get $core_strap_tm1 pitch] -offset [dict get $core_strap_tm1 offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid of Metal5 straps across the macro's Metal4 supply pins
# At a 15 um pitch at least two VDD straps land on the 38.8 um band of the
# VDD! pins, whether the macro stands R0 or MX.
define_pdn_grid -name sram -macro -cells $sram_master
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $sram_strap_m5 width] \
  -pitch [dict get $sram_strap_m5 pitch] -offset [dict get $sram_strap_m5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $pnr_dir/pdn_failed_vias.rpt

# Check that each supply net is one piece
check_power_grid -net VDD -floorplanning -error_file $pnr_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $pnr_dir/pdn_VSS.rpt
