# Power grid: Metal1 rails, TopMetal1 straps north-south over the whole block, and Metal5
# straps across each macro to its Metal4 supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The chip joins the TopMetal1 straps from TopMetal2, so they are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0 -spacing 24.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid. VDD! (periphery) and VDDARRAY! (array) are separate Metal4 pins along the
# macro, both on VDD; a 15 um pitch puts at least two VDD straps over the periphery pins.
# The halo is kept 1 um inside the rows' 4 um cut at the north and south edges, because pdngen
# drops every core stack that enters it and a stack's TopMetal1 pad reaches 0.63 um past its rail.
# At 4 um, a rail less than 4.63 um from a macro had no stack along the whole macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {2.0 3.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0 -spacing 5.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Grid whole before any cell is placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
