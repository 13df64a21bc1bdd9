# ==========================================================================
# rxbf_slice.toml: sign-off configuration of the slice
# ==========================================================================

include  = ["signoff/rxbf_slice.limits.toml", "signoff/rxbf_slice.feeds.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rxbf_slice/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/rxbf_slice/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/rxbf_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_slice_shift.sdc"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ==========================================================================
# Faults of the project's own checks
# ==========================================================================

[[fault]]
name    = "psum_pin_moved"
build   = "openroad -exit -no_init -threads 1 scripts/fault_moved_pin.tcl"
command = "openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "differ in height"
