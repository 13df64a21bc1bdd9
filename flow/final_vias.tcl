# ==========================================================================
# final_vias.tcl: kit via resistance ahead of the final extraction
# ==========================================================================

source [file join [file dirname [info script]] extract.tcl]
rxbf_kit_via_resistance
