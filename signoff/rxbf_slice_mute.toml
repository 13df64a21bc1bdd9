# ==========================================================================
# rxbf_slice_mute.toml: sign-off configuration of release 1.3
# ==========================================================================

include  = ["signoff/rxbf_slice.limits.toml", "signoff/rxbf_slice.feeds.toml"]
name     = "rxbf_slice-mute"
design   = "build/mute/src/design.json"
patience = 4

# Sources and netlist of release 1.3's patched copy (make mute-src mute-synth)
[files]
synth = "build/mute/flow/results/ihp-sg13g2/rxbf_slice/base/1_2_yosys.v"
odb   = "build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb"
gds   = "build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.gds"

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
# Metal-only ECO on release 1.2's final database
# ==========================================================================

# Release 1.2's final database is the start. The change joins spare cells
# by metal alone, so the base layers keep every cell and fill cell in its
# place, and ports, pins, pin order and outline stay those of release 1.2.
[frozen]
start  = "build/lp/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 joins release 1.2's spare cells by metal alone (eco/mute_connect.tcl)"

# Power on the workload, release 1.2's targets
[[goal]]
figure = "power_mw"
max    = 47.0

[[goal]]
figure = "clock_power_mw"
max    = 15.0

# Nothing below Metal1 changes
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the change cuts or joins (specification, section 13.2)
[[goal]]
figure = "nets_rerouted"
max    = 41

# ==========================================================================
# Faults of the project's own checks
# ==========================================================================

# A spare flop whose output joins logic is no longer a spare, and must fail
# the chain checks like any other flop off a chain
[[fault]]
name    = "spare_joined_floorplan"
build   = "env FLOORPLAN_ODB=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb openroad -exit -no_init -threads 1 scripts/fault_spare_joined.tcl"
command = "env FLOORPLAN_ODB=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "drives logic from Q"
needs   = ["build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb"]

[[fault]]
name    = "spare_joined_scan"
build   = "env FLOORPLAN_ODB=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb openroad -exit -no_init -threads 1 scripts/fault_spare_joined.tcl"
command = "bash scripts/scan_shift.sh build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.v"
says    = "drives logic from Q"
needs   = ["build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb", "build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.v"]

# An unused spare flop joined to its cluster's leaf leaves that leaf unable
# to take the cluster's other spare flops, which the clock report must fail
[[fault]]
name    = "spare_clocked_unused"
build   = "env FAULT_ODB=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb openroad -exit -no_init -threads 1 scripts/fault_spare_clocked.tcl"
command = "env CLOCK_CORNER=slow CLOCK_ODB=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb CLOCK_SPEF=build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final_slow.spef openroad -exit -no_init -threads 1 scripts/clock_report.tcl"
says    = "unused spare flops, above 8"
needs   = ["build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final.odb", "build/mute/flow/results/ihp-sg13g2/rxbf_slice/mute/6_final_slow.spef"]

# ==========================================================================
# Hand-off views of release 1.3
# ==========================================================================

[[rebuilt]]
committed = "views_mute/rxbf_slice.lef"
built     = "build/views_mute/rxbf_slice.lef"

[[rebuilt]]
committed = "views_mute/rxbf_slice_*.lib"
built     = "build/views_mute/rxbf_slice_*.lib"

[[rebuilt]]
committed = "views_mute/chain_pins.rst"
built     = "build/views_mute/chain_pins.rst"

[[rebuilt]]
committed = "views_mute/spare_cells.rst"
built     = "build/views_mute/spare_cells.rst"
