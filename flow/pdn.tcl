# Power grid
#
# Metal1 rails are joined by via stacks to vertical TopMetal1 straps, which are the block's supply pins. Metal1 and
# Metal5 both run east-west, so Metal5 serves only the macros: a few straps over each one cross its Metal4 supply
# pins and join the TopMetal1 straps above. TopMetal2 is left to the chip.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grids
# The array supply VDDARRAY! covers the macro but for its periphery, where VDD! runs instead. Each macro gets one
# strap pair over the periphery and the rest over the array, at offsets taken from its pin edge.
proc macro_grid {name cells orient pitch offset} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -orient $orient -halo 2.0
  add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -spacing 2.0 -pitch $pitch -offset $offset
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

macro_grid pins_south RM_IHPSG13_1P_1024x64_c2_bm_bist R0 100.0 15.0
macro_grid pins_north RM_IHPSG13_1P_1024x64_c2_bm_bist MX 100.0 17.5
macro_grid fetch_pins_north RM_IHPSG13_2P_512x32_c2_bm_bist MX 87.5 20.0
