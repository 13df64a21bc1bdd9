# ==========================================================================
# pdn.tcl: power grid on Metal1, Metal5 and TopMetal1
# ==========================================================================

# ==========================================================================
# Supply nets
# ==========================================================================

# The SRAM array supply joins the periphery supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# TopMetal1 straps are the slice's supply pins, which the die's TopMetal2
# rails cross
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==========================================================================
# SRAM grid
# ==========================================================================

# Metal5 straps every 10 um cross the SRAM's upright Metal4 supply pins,
# including the short VDD! pins along the pin edge
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
