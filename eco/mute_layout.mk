# ==========================================================================
# mute_layout.mk: release 1.3 metal-only ECO on the release 1.2 database
# ==========================================================================

MUTE_FLOW      := $(MUTE_WORK)/flow
MUTE_RESULTS   := $(MUTE_FLOW)/results/ihp-sg13g2/$(DESIGN)/mute
MUTE_REPORTS   := $(MUTE_FLOW)/reports/ihp-sg13g2/$(DESIGN)/mute
MUTE_FINAL_ODB := $(MUTE_RESULTS)/6_final.odb
MUTE_FINAL_GDS := $(MUTE_RESULTS)/6_final.gds
MUTE_VIEW_DIR  := $(CURDIR)/build/views_mute
MUTE_THREADS   ?= $(THREADS)
MUTE_ROAD       = openroad -exit -no_init -threads $(MUTE_THREADS)

# The final report and GDS steps run on release 1.2's flow settings in a
# flow variant of their own
ORFS_MUTE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/lp/config.mk \
	LP_SRC=$(MUTE_SRC) \
	WORK_HOME=$(MUTE_FLOW) \
	NUM_CORES=$(MUTE_THREADS) \
	FLOW_VARIANT=mute

.PHONY: mute-eco mute-views mute-write-views mute-update-views mute-masks mute-picture

mute-eco: lp-finish
	$(MAKE) --no-print-directory mute-src
	$(MAKE) --no-print-directory $(MUTE_FINAL_GDS)

# --------------------------------------------------------------------------
# Step 1: spare cells joined, nothing placed or sized
# --------------------------------------------------------------------------

$(MUTE_RESULTS)/mute_1_connect.odb: $(LP_FINAL_ODB) eco/mute_connect.tcl
	mkdir -p $(MUTE_RESULTS) $(MUTE_REPORTS)
	rm -f $@
	MUTE_START=$(LP_FINAL_ODB) MUTE_OUT=$@ MUTE_NETS=$(MUTE_RESULTS)/mute_nets.txt \
	    $(MUTE_ROAD) eco/mute_connect.tcl > $(MUTE_REPORTS)/mute_1_connect.log 2>&1 \
	    || { tail -30 $(MUTE_REPORTS)/mute_1_connect.log; exit 1; }
	grep '^MUTE: [0-9]' $(MUTE_REPORTS)/mute_1_connect.log

# --------------------------------------------------------------------------
# Step 2: the changed nets routed, every other 1.2 wire held
# --------------------------------------------------------------------------

$(MUTE_RESULTS)/mute_2_route.odb: $(MUTE_RESULTS)/mute_1_connect.odb eco/mute_route.tcl
	rm -f $@
	MUTE_START=$< MUTE_OUT=$@ MUTE_NETS=$(MUTE_RESULTS)/mute_nets.txt MUTE_REPORTS=$(MUTE_REPORTS) \
	    $(MUTE_ROAD) eco/mute_route.tcl > $(MUTE_REPORTS)/mute_2_route.log 2>&1 \
	    || { tail -30 $(MUTE_REPORTS)/mute_2_route.log; exit 1; }
	grep '^MUTE:' $(MUTE_REPORTS)/mute_2_route.log | cut -c1-200

# --------------------------------------------------------------------------
# Step 3: final report, parasitics and GDS of the flow
# --------------------------------------------------------------------------

$(MUTE_FINAL_GDS): $(MUTE_RESULTS)/mute_2_route.odb
	cp $< $(MUTE_RESULTS)/6_1_fill.odb
	cp $(LP_ECO_RESULTS)/6_final.sdc $(MUTE_RESULTS)/6_1_fill.sdc
	cp $(LP_ECO_RESULTS)/6_final.sdc $(MUTE_RESULTS)/6_final.sdc
	$(ORFS_MUTE) do-6_report do-gds

# --------------------------------------------------------------------------
# Hand-off views of release 1.3, in a folder of their own
# --------------------------------------------------------------------------

mute-views: mute-eco
	$(MAKE) --no-print-directory mute-write-views

mute-write-views:
	$(MAKE) --no-print-directory write-views VIEW_DIR=$(MUTE_VIEW_DIR) \
	    FLOW_FINAL_ODB=$(MUTE_FINAL_ODB) FLOW_FINAL_GDS=$(MUTE_FINAL_GDS) \
	    FLOW_FINAL_RESULTS=$(MUTE_RESULTS)
	SPARE_ODB=$(MUTE_FINAL_ODB) SPARE_TABLE=$(MUTE_VIEW_DIR)/spare_cells.rst SPARE_RELEASE=1.3 SPARE_TARGET=mute-views \
	    openroad -exit -no_init -threads 1 scripts/spare_cells.tcl

mute-update-views:
	mkdir -p views_mute
	cp $(MUTE_VIEW_DIR)/rxbf_slice.lef $(VIEW_MODELS:%=$(MUTE_VIEW_DIR)/rxbf_slice_%.lib) \
	    $(MUTE_VIEW_DIR)/chain_pins.rst $(MUTE_VIEW_DIR)/spare_cells.rst views_mute/

# --------------------------------------------------------------------------
# Spare cells in use and the changed nets' wires
# --------------------------------------------------------------------------

mute-picture:
	mkdir -p build/picture
	PICTURE_MODE=spares PICTURE_ODB=$(MUTE_FINAL_ODB) PICTURE_DUMP=build/picture/mute_spares.txt \
		openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
	PICTURE_ODB=$(MUTE_FINAL_ODB) PICTURE_NETS=$(MUTE_RESULTS)/mute_nets.txt PICTURE_WIRES=build/picture/mute_wires.txt \
		openroad -python -exit -no_init scripts/net_wires.py
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/mute_spares.txt runs/mute_eco.png build/picture/mute_wires.txt

# Layers that differ between the GDS of releases 1.2 and 1.3, a record for
# the die's mask order
mute-masks:
	$(PYTHON_EXE) scripts/gds_layers.py $(LP_FINAL_GDS) $(MUTE_FINAL_GDS) | tee build/mute_masks.txt
