# Power grid: Metal1 rails and TopMetal1 straps, Metal5 straps over the SRAMs

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join TopMetal1 through stacked vias. Metal5 straps over the cells
# would block those stacks, so Metal5 is used over the SRAMs alone. TopMetal1
# carries the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH -offset [expr {$PDN_TOP_PITCH / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars. Metal5
# straps cross them at a pitch that reaches both the periphery's VDD! bars
# (the 47 um next to the pins) and the array's VDDARRAY! bars.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_SRAM_M5_WIDTH -pitch $PDN_SRAM_M5_PITCH -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
