# ==========================================================================
# post_cts.tcl: constraints on the built tree, then timing repair
# ==========================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
