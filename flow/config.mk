# ==========================================================================
# config.mk: OpenROAD-flow-scripts settings of rxbf_slice
# ==========================================================================

RXBF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SRAM_NAME  = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==========================================================================
# Design and views
# ==========================================================================

export DESIGN_NAME          = rxbf_slice
export PLATFORM             = ihp-sg13g2
export VERILOG_FILES        = $(sort $(wildcard $(RXBF_ROOT)/rtl/*.sv))
export SDC_FILE             = $(RXBF_ROOT)/constraints/rxbf_slice_func.sdc
export RXBF_SDC             = $(SDC_FILE)


export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Timing and repair use both corners, and synthesis maps at the slow one
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# ==========================================================================
# Synthesis
# ==========================================================================

# The default ABC script maps slow logic on this kit, and leaves a buffer
# for about every logic cell
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Flat synthesis merged equal registers of the four lanes, so that one flop
# drove logic on both sides of the die. Units above 2,000 gate equivalents
# (lanes, pole loops, pass control, delay select, tables) keep their own
# hierarchy through synthesis.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# ==========================================================================
# Floorplan
# ==========================================================================

export PRE_FLOORPLAN_TCL    = $(RXBF_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL   = $(RXBF_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS          = $(RXBF_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL        = $(RXBF_ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(RXBF_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO     = 20 20
export PDN_TCL              = $(RXBF_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER    = Metal2

# The flow's wire estimates take the sign-off run's capacitance factors by
# corner (1.12 slow, 0.88 fast) on the platform's nominal values
export LAYER_PARASITICS_FILE = $(RXBF_ROOT)/flow/parasitics.tcl
export MAX_ROUTING_LAYER    = Metal5

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY         = 0.55

# Run 06 met the capacitance limits on the flow's estimate and missed them
# by up to 28% (384 fF against 300 fF) after routing and extraction
export CAP_MARGIN            = 30
export SLEW_MARGIN           = 20
export GPL_TIMING_DRIVEN    ?= 0
export POST_GLOBAL_PLACE_TCL = $(RXBF_ROOT)/flow/scan_stitch.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The SDC is sourced again once the tree is built, so that port budgets
# count from the mean clock arrival before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RXBF_ROOT)/flow/post_cts.tcl

# The tree builder takes clock gates and SRAM clock pins as macro sinks, and
# by default shares one buffer among four of them within 1,371 um. A
# 100 um limit on those clusters brought the spread on the placement
# estimate from 0.551 to 0.358 ns at the slow corner. CTS_ARGS replaces the
# whole argument list of the clock tree step.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers 100 \
                                -sink_clustering_size 8 \
                                -macro_clustering_size 4 \
                                -macro_clustering_max_diameter 100

# Run 06 repaired hold with a 0.03 ns margin on the flow's parasitics and
# missed sign-off by up to 0.103 ns after routing and extraction
export HOLD_SLACK_MARGIN      = 0.15

# ==========================================================================
# Routing and finish
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(RXBF_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RXBF_ROOT)/flow/post_global_route.tcl
export PRE_FINAL_REPORT_TCL  = $(RXBF_ROOT)/flow/final_vias.tcl
export POST_FINAL_REPORT_TCL = $(RXBF_ROOT)/flow/final_report.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
