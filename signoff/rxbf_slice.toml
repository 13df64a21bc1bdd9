# ==========================================================================
# rxbf_slice.toml: sign-off configuration of the slice
# ==========================================================================

include  = ["signoff/rxbf_slice.limits.toml", "signoff/rxbf_slice.feeds.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rxbf_slice/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.gds"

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
# Hand-off views
# ==========================================================================

[[rebuilt]]
committed = "views/rxbf_slice.lef"
built     = "build/views/rxbf_slice.lef"

[[rebuilt]]
committed = "views/rxbf_slice_*.lib"
built     = "build/views/rxbf_slice_*.lib"

[[rebuilt]]
committed = "doc/chain_pins.rst"
built     = "build/views/chain_pins.rst"

# ==========================================================================
# Faults of the project's own checks
# ==========================================================================

[[fault]]
name    = "psum_pin_moved"
build   = "openroad -exit -no_init -threads 1 scripts/fault_moved_pin.tcl"
command = "openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "differ in height"
needs   = ["build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb"]

[[fault]]
name    = "outline_grown"
build   = "openroad -exit -no_init -threads 1 scripts/fault_outline.tcl"
command = "openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "starting utilization"
needs   = ["build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb"]

[[fault]]
name    = "loop_multicycle"
patch   = "tests/faults/loop_multicycle.patch"
command = "make --no-print-directory loop-check"
says    = "not within one"
needs   = ["build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb", "build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final_slow.spef"]

# The same exception on the w[n-2] paths alone leaves the w[n-1] paths
# ordinary, and must still fail the loop check
[[fault]]
name    = "loop_state2_multicycle"
patch   = "tests/faults/loop_state2_multicycle.patch"
command = "make --no-print-directory loop-check"
says    = "from state2 is captured"
needs   = ["build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb", "build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final_slow.spef"]

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req", "u_config_regs.ack", "u_reset_sync.stage2"]
reason = "request, acknowledge and the compute reset state each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
reason = "held stable while the request is high, and used only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.ack_rdata", "u_config_regs.ack_error"]
reason = "held stable while the acknowledge is high, and captured only after the synchronized acknowledge is seen"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["hrdata[14]", "hrdata[15]", "hrdata[30]", "hrdata[31]"]
reason = "no register of the map has a field in bits 14, 15, 30 or 31, so these read bits are always zero"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ and IDLE as BUSY, and no register of the map has a field in write bits 14, 15, 30 or 31"
