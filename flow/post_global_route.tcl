# ==========================================================================
# post_global_route.tcl: slack on the global routes
# ==========================================================================

source [file join [file dirname [info script]] extract.tcl]
rxbf_stage_slack grt global_route
