# ==========================================================================
# sat_layout.mk: release 1.1 ECO on the release 1.0 database
# ==========================================================================

SAT_FLOW      := $(SAT_WORK)/flow
SAT_RESULTS   := $(SAT_FLOW)/results/ihp-sg13g2/$(DESIGN)/sat
SAT_REPORTS   := $(SAT_FLOW)/reports/ihp-sg13g2/$(DESIGN)/sat
SAT_FINAL_ODB := $(SAT_RESULTS)/6_final.odb
SAT_FINAL_GDS := $(SAT_RESULTS)/6_final.gds
SAT_VIEW_DIR  := $(CURDIR)/build/views_sat
SAT_ROAD       = openroad -exit -no_init -threads $(THREADS)

# The final report and GDS steps of the flow run on the patched copy's
# settings, which equal release 1.0's, in a flow variant of their own
ORFS_SAT = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SAT_SRC)/flow/config.mk \
	WORK_HOME=$(SAT_FLOW) \
	NUM_CORES=$(THREADS) \
	FLOW_VARIANT=sat

.PHONY: sat-eco sat-views sat-write-views sat-update-views

sat-eco: finish
	$(MAKE) --no-print-directory sat-src
	$(MAKE) --no-print-directory $(SAT_FINAL_GDS)

# --------------------------------------------------------------------------
# Step 1: flag cells, placed with every 1.0 cell locked
# --------------------------------------------------------------------------

$(SAT_RESULTS)/sat_1_cells.odb: $(FLOW_FINAL_ODB) eco/sat_cells.tcl eco/wire_map.py
	mkdir -p $(SAT_RESULTS) $(SAT_REPORTS)
	rm -f $@
	SAT_START=$(FLOW_FINAL_ODB) SAT_WIRES=$(SAT_RESULTS)/sat_wires.txt \
	    openroad -python -exit -no_init eco/wire_map.py > $(SAT_REPORTS)/sat_wires.log 2>&1 \
	    || { tail -30 $(SAT_REPORTS)/sat_wires.log; exit 1; }
	SAT_START=$(FLOW_FINAL_ODB) SAT_WIRES=$(SAT_RESULTS)/sat_wires.txt SAT_OUT=$@ \
	    $(SAT_ROAD) eco/sat_cells.tcl > $(SAT_REPORTS)/sat_1_cells.log 2>&1 \
	    || { tail -30 $(SAT_REPORTS)/sat_1_cells.log; exit 1; }
	grep '^SAT:' $(SAT_REPORTS)/sat_1_cells.log

# --------------------------------------------------------------------------
# Step 2: the changed nets routed, every other 1.0 wire held
# --------------------------------------------------------------------------

$(SAT_RESULTS)/sat_2_route.odb: $(SAT_RESULTS)/sat_1_cells.odb eco/sat_route.tcl
	rm -f $@
	SAT_START=$< SAT_OUT=$@ SAT_REPORTS=$(SAT_REPORTS) \
	    $(SAT_ROAD) eco/sat_route.tcl > $(SAT_REPORTS)/sat_2_route.log 2>&1 \
	    || { tail -30 $(SAT_REPORTS)/sat_2_route.log; exit 1; }
	grep '^SAT:' $(SAT_REPORTS)/sat_2_route.log

# --------------------------------------------------------------------------
# Step 3: final report, parasitics and GDS of the flow
# --------------------------------------------------------------------------

$(SAT_FINAL_GDS): $(SAT_RESULTS)/sat_2_route.odb
	cp $< $(SAT_RESULTS)/6_1_fill.odb
	cp $(FLOW_FINAL_RESULTS)/6_final.sdc $(SAT_RESULTS)/6_1_fill.sdc
	cp $(FLOW_FINAL_RESULTS)/6_final.sdc $(SAT_RESULTS)/6_final.sdc
	$(ORFS_SAT) do-6_report do-gds

# --------------------------------------------------------------------------
# Hand-off views of release 1.1, in a folder of their own
# --------------------------------------------------------------------------

sat-views: sat-eco
	$(MAKE) --no-print-directory sat-write-views

sat-write-views:
	$(MAKE) --no-print-directory write-views VIEW_DIR=$(SAT_VIEW_DIR) \
	    FLOW_FINAL_ODB=$(SAT_FINAL_ODB) FLOW_FINAL_GDS=$(SAT_FINAL_GDS) \
	    FLOW_FINAL_RESULTS=$(SAT_RESULTS)

sat-update-views:
	mkdir -p views_sat
	cp $(SAT_VIEW_DIR)/rxbf_slice.lef $(VIEW_MODELS:%=$(SAT_VIEW_DIR)/rxbf_slice_%.lib) \
	    $(SAT_VIEW_DIR)/chain_pins.rst views_sat/
