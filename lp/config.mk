# ==========================================================================
# config.mk: flow settings of release 1.2
# ==========================================================================

# Release 1.0's settings on the patched copy, with the changes below
LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LP_SRC  ?= $(abspath $(LP_ROOT)/../build/lp/src)
include $(LP_SRC)/flow/config.mk

# ==========================================================================
# Modes
# ==========================================================================

# Timing repair from the tree on sees the function with scan_en held low,
# as sign-off's func mode does, and the shift mode's hold in a pass of its
# own. Placement keeps scan_en free: a constant net gets no buffer tree, and
# scan_en was left with 7,530 loads on one net.
export RXBF_FUNC_SDC  = $(LP_SRC)/constraints/rxbf_slice_func.sdc
export SDC_FILE       = $(RXBF_FUNC_SDC)
export RXBF_SDC       = $(LP_ROOT)/func.sdc
export RXBF_SHIFT_SDC = $(LP_SRC)/constraints/rxbf_slice_shift.sdc

export RXBF_LP_DIR   = $(LP_ROOT)
export RXBF_FLOW_DIR = $(LP_SRC)/flow

# ==========================================================================
# Clock tree
# ==========================================================================

export POST_CTS_TCL = $(LP_ROOT)/post_cts.tcl

# Every tree buffer is a buf_4 or buf_8, with buf_4 at the roots of the
# gated nets and at the leaves, trunk repeaters every 200 um and no dummy
# loads (specification, section 12.2). Leaves keep the kit's fanout limit of
# 8. CTS_ARGS replaces the whole argument list.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 \
                  -distance_between_buffers 200 \
                  -macro_clustering_size 4 \
                  -macro_clustering_max_diameter 100 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_4 \
                  -sink_clustering_buffer sg13g2_buf_4 \
                  -dont_use_dummy_load

# Clock sinks within 150 um of their leaf buffer, so that a buf_4 leaf
# keeps the 150 ps clock-pin slew at the typical corner (about 0.2 ns at
# the slow corner)
export RXBF_CLOCK_REACH = 150
export RXBF_CLOCK_REACH_SKEW = 0.15
export RXBF_CLOCK_SLEW = 0.2

# SRAM clock pins up to 0.45 ns ahead of their leaf (section 12.3)
export RXBF_SRAM_ADVANCE = 0.45

# Power recovery after hold repair took the worst setup path from +0.020 to
# -0.016 ns for 0.47 mW of the flow's estimate, so it is off
export RXBF_RECOVER_POWER = 0
export RXBF_RECOVER_MARGIN = 0.3

# ==========================================================================
# Routing
# ==========================================================================

# Release 1.0's layer capacities, and a diode beside each SRAM input and
# each gate that an SRAM drives before the first global route
# (lp/diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LP_ROOT)/global_route.tcl

# The SRAMs' halo, which the flow clears from the routing stages' settings
export RXBF_SRAM_HALO = $(lastword $(MACRO_PLACE_HALO))
