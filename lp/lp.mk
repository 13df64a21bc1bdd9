# ==========================================================================
# lp.mk: release 1.2 sources, flow and views
# ==========================================================================

LP_WORK        := $(CURDIR)/build/lp
LP_SRC         := $(LP_WORK)/src
LP_FLOW        := $(LP_WORK)/flow
LP_RESULTS     := $(LP_FLOW)/results/ihp-sg13g2/$(DESIGN)/base
LP_ECO_RESULTS := $(LP_FLOW)/results/ihp-sg13g2/$(DESIGN)/eco
LP_NETLIST     := $(LP_RESULTS)/1_2_yosys.v
LP_PLACED_ODB  := $(LP_RESULTS)/3_3_place_gp.odb
LP_FINAL_ODB   := $(LP_ECO_RESULTS)/6_final.odb
LP_FINAL_GDS   := $(LP_ECO_RESULTS)/6_final.gds
LP_CONFIG      := signoff/$(DESIGN)_lp.toml
LP_VIEW_DIR    := $(CURDIR)/build/views_lp
LP_THREADS     ?= $(THREADS)

ORFS_LP = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/lp/config.mk \
	LP_SRC=$(LP_SRC) \
	WORK_HOME=$(LP_FLOW) \
	NUM_CORES=$(LP_THREADS)

.PHONY: lp-picture lp-diodes-picture lp-floorplan-check lp-src lp-synth lp-place lp-cts lp-grt lp-route lp-eco lp-finish lp-early lp-views lp-write-views lp-update-views

# --------------------------------------------------------------------------
# Patched copy, behind a stamp of its content
# --------------------------------------------------------------------------

# Release 1.1's sat-src replaces its copy on every run. This copy is made
# again only when the patch or a copied source changes, so that a running
# 1.2 flow keeps its files. Its design description names this copy and the
# release 1.2 flow settings.
LP_CONTENT = cat $(SAT_PATCH) | sha1sum; \
	find $(SAT_SOURCES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha1sum

lp-src:
	@content=$$( { $(LP_CONTENT); } | sha1sum | cut -c1-40); \
	if [ -f $(LP_SRC)/.content ] && [ "$$(cat $(LP_SRC)/.content)" = "$$content" ]; then \
	    echo "lp-src: patched copy up to date ($$content)"; \
	else \
	    echo "lp-src: patched copy made for content $$content"; \
	    rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && \
	    cp -R $(SAT_SOURCES) $(LP_SRC)/ && \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) -i $(SAT_PATCH) && \
	    sed -i -e 's#"build/sat/src/flow/config.mk"#"lp/config.mk"#' -e 's#build/sat/src/#build/lp/src/#g' \
	        $(LP_SRC)/design.json && \
	    echo $$content > $(LP_SRC)/.content; \
	fi

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------

lp-synth: lp-src
	$(ORFS_LP) synth

lp-place: lp-synth
	$(ORFS_LP) floorplan
	$(ORFS_LP) $(LP_PLACED_ODB)

lp-cts: lp-place
	$(ORFS_LP) cts

lp-grt: lp-cts
	$(ORFS_LP) $(LP_RESULTS)/5_1_grt.odb

lp-route: lp-cts
	$(ORFS_LP) route

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_PLACED_ODB) --out build/signoff/lp_early

# The routed database is repaired on extracted parasitics in the flow
# variant 'eco' (lp/eco.tcl) and finished to GDS there
lp-eco: lp-route
	$(MAKE) --no-print-directory $(LP_ECO_RESULTS)/5_route.odb

$(LP_ECO_RESULTS)/5_route.odb: $(LP_RESULTS)/5_route.odb lp/eco.tcl
	mkdir -p $(LP_ECO_RESULTS)
	rm -f $@
	cp $(LP_RESULTS)/5_route.odb $(LP_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(LP_RESULTS)/5_route.sdc $(LP_ECO_RESULTS)/5_route.sdc
	$(ORFS_LP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/lp/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $@ || { echo "lp-eco: lp/eco.tcl wrote no $@"; exit 1; }

lp-finish: lp-eco
	$(MAKE) --no-print-directory $(LP_FINAL_GDS)

$(LP_FINAL_GDS): $(LP_ECO_RESULTS)/5_route.odb
	$(ORFS_LP) FLOW_VARIANT=eco do-finish do-gds

# --------------------------------------------------------------------------
# Hand-off views of release 1.2, in a folder of their own
# --------------------------------------------------------------------------

lp-views: lp-finish
	$(MAKE) --no-print-directory lp-write-views

lp-write-views:
	$(MAKE) --no-print-directory write-views VIEW_DIR=$(LP_VIEW_DIR) \
	    FLOW_FINAL_ODB=$(LP_FINAL_ODB) FLOW_FINAL_GDS=$(LP_FINAL_GDS) \
	    FLOW_FINAL_RESULTS=$(LP_ECO_RESULTS)
	SPARE_ODB=$(LP_FINAL_ODB) SPARE_TABLE=$(LP_VIEW_DIR)/spare_cells.rst \
	    openroad -exit -no_init -threads 1 scripts/spare_cells.tcl

lp-update-views:
	mkdir -p views_lp
	cp $(LP_VIEW_DIR)/rxbf_slice.lef $(VIEW_MODELS:%=$(LP_VIEW_DIR)/rxbf_slice_%.lib) \
	    $(LP_VIEW_DIR)/chain_pins.rst $(LP_VIEW_DIR)/spare_cells.rst views_lp/

lp-floorplan-check: lp-place
	FLOORPLAN_ODB=$(LP_PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Diodes at the pins of SRAM g_lane[1] (lp/diodes.tcl) and the flow's own,
# in a window along its lower edge, on the final database
lp-diodes-picture:
	mkdir -p build/picture
	PICTURE_MODE=diodes PICTURE_ODB=$(LP_FINAL_ODB) PICTURE_DUMP=build/picture/lp_diodes.txt \
		openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
	PICTURE_WINDOW="1380 1060 1700 1260" $(PYTHON_EXE) scripts/layout_picture.py build/picture/lp_diodes.txt runs/lp_diodes.png

# Clock cells by size and spare clusters of the final database
lp-picture:
	mkdir -p build/picture
	PICTURE_MODE=clock PICTURE_ODB=$(LP_FINAL_ODB) PICTURE_DUMP=build/picture/lp_clock.txt \
		openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/lp_clock.txt runs/lp_clock.png
