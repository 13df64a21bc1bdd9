# ==========================================================================
# rxbf_slice_sat.toml: sign-off configuration of release 1.1
# ==========================================================================

include  = ["signoff/rxbf_slice.limits.toml", "signoff/rxbf_slice.feeds.toml"]
name     = "rxbf_slice-sat"
design   = "build/sat/src/design.json"
patience = 4

# Sources and netlist of the patched copy (make sat-src sat-synth)
[files]
synth = "build/sat/flow/results/ihp-sg13g2/rxbf_slice/base/1_2_yosys.v"
odb   = "build/sat/flow/results/ihp-sg13g2/rxbf_slice/sat/6_final.odb"
gds   = "build/sat/flow/results/ihp-sg13g2/rxbf_slice/sat/6_final.gds"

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

# ==========================================================================
# ECO on release 1.0's final database
# ==========================================================================

# Release 1.0's final database is the start. The ECO only adds cells,
# which none of the kept items counts as a change, so no name is excepted:
# the cells added stand in the figures and the budget below.
[frozen]
start  = "build/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the flag registers and gates of eco/sat_cells.tcl to release 1.0's final database"

# Figures of the specification's ECO budget
[[goal]]
figure = "cells_added"
max    = 25

[[goal]]
figure = "nets_rerouted"
max    = 40

# ==========================================================================
# Hand-off views of release 1.1
# ==========================================================================

[[rebuilt]]
committed = "views_sat/rxbf_slice.lef"
built     = "build/views_sat/rxbf_slice.lef"

[[rebuilt]]
committed = "views_sat/rxbf_slice_*.lib"
built     = "build/views_sat/rxbf_slice_*.lib"

[[rebuilt]]
committed = "views_sat/chain_pins.rst"
built     = "build/views_sat/chain_pins.rst"
