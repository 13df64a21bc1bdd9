# ==========================================================================
# global_route.tcl: release 1.2's steps before global routing
# ==========================================================================

# Release 1.0's routing capacity by layer
source $::env(RXBF_FLOW_DIR)/global_route.tcl

# Antenna diodes at the SRAMs' inputs and at the gates that the SRAMs
# drive (lp/diodes.tcl), legalized with the other cells
source $::env(RXBF_LP_DIR)/diodes.tcl
if {[rxbf_sram_diodes] > 0} {
    global_connect
    detailed_placement
    rxbf_release_diodes
    check_placement
}
