# ==========================================================================
# flow.mk: physical flow targets on OpenROAD-flow-scripts
# ==========================================================================

FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8

FLOW_WORK          := $(CURDIR)/build/flow
FLOW_RESULTS       := $(FLOW_WORK)/results/ihp-sg13g2/rxbf_slice/base
FLOW_SYNTH_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOW_PLACED_ODB    := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_FINAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/rxbf_slice/eco
FLOW_FINAL_ODB     := $(FLOW_FINAL_RESULTS)/6_final.odb
FLOW_FINAL_GDS     := $(FLOW_FINAL_RESULTS)/6_final.gds

# ORFS writes some results as side effects of other rules, so it runs
# serially even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS)

.PHONY: synth floorplan place cts grt route eco finish

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Through global placement and scan stitching
place: floorplan
	$(ORFS) $(FLOW_PLACED_ODB)

cts: place
	$(ORFS) cts

# Global route alone, to judge overflow and timing before detailed routing
grt: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

# The routed database is copied to the flow variant 'eco', repaired there
# on extracted parasitics (flow/eco.tcl) and finished to GDS
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/rxbf_slice/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

eco: route
	$(MAKE) --no-print-directory $(FLOW_ECO_RESULTS)/5_route.odb

$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl
	mkdir -p $(FLOW_ECO_RESULTS)
	rm -f $@
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $@ || { echo "eco: flow/eco.tcl wrote no $@"; exit 1; }

finish: eco
	$(MAKE) --no-print-directory $(FLOW_FINAL_GDS)

$(FLOW_FINAL_GDS): $(FLOW_ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds


# ==========================================================================
# Hand-off views
# ==========================================================================

VIEW_DIR     := $(CURDIR)/build/views
VIEW_MODELS  := func_slow func_fast func_typ shift_slow shift_fast
VIEW_LIBS    := $(VIEW_MODELS:%=$(VIEW_DIR)/rxbf_slice_%.lib)
VIEW_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
VIEW_ENV      = VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(FLOW_FINAL_ODB) FLOW_HOME=$(FLOW_HOME)
VIEW_THREADS ?= 4
VIEW_ROAD     = openroad -exit -no_init -threads $(VIEW_THREADS)
LIMITS       ?= signoff/rxbf_slice.limits.toml

.PHONY: views write-views read-views update-views

views: finish
	$(MAKE) --no-print-directory write-views

# From the final database as it stands. The flow's results are no
# prerequisite here, so that this target never runs a flow step.
write-views:
	@test -f $(FLOW_FINAL_ODB) -a -f $(FLOW_FINAL_GDS) || { echo "views: no final database or GDS in $(FLOW_FINAL_RESULTS)"; exit 1; }
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(VIEW_ENV) $(VIEW_ROAD) scripts/write_views.tcl > $(VIEW_DIR)/views.log 2>&1 \
	    || { cat $(VIEW_DIR)/views.log; exit 1; }
	grep -E "^(Via resistance|Chain pins|VIEWS)" $(VIEW_DIR)/views.log
	python3 scripts/lef_outline.py $(VIEW_DIR)/work/rxbf_slice.abstract.lef $(VIEW_DIR)/rxbf_slice.lef \
	    $(VIEW_DIR)/work/notch.txt $(VIEW_DIR)/work/port_pins.txt $(VIEW_LEFS)
	cp $(FLOW_FINAL_GDS) $(VIEW_DIR)/rxbf_slice.gds
	cp constraints/rxbf_slice_func.sdc constraints/rxbf_slice_shift.sdc $(VIEW_DIR)/
	$(MAKE) --no-print-directory $(VIEW_LIBS)

# One OpenROAD run for each mode and corner, with its corner alone loaded
$(VIEW_DIR)/rxbf_slice_%.lib: scripts/write_model.tcl scripts/sort_timing.py
	$(VIEW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(VIEW_ROAD) scripts/write_model.tcl > $(VIEW_DIR)/model_$*.log 2>&1 \
	    || { cat $(VIEW_DIR)/model_$*.log; exit 1; }
	grep -E "^(Model|MODEL)" $(VIEW_DIR)/model_$*.log
	python3 scripts/sort_timing.py $@

# Every Liberty view read back with the LEF and the netlist, against the
# specification's port budgets
read-views:
	status=0; \
	for model in $(VIEW_MODELS); do \
	    READ_DIR=$(VIEW_DIR) READ_MODEL=$$model READ_LIMITS=$(LIMITS) READ_CONFIG=$(CONFIG) FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_init -threads 1 scripts/read_views.tcl || status=1; \
	done; \
	exit $$status

# The committed abstract, timing models and pin order table
update-views:
	mkdir -p views
	cp $(VIEW_DIR)/rxbf_slice.lef $(VIEW_LIBS) views/
	cp $(VIEW_DIR)/chain_pins.rst doc/chain_pins.rst

# IR feed points at the assumed TopMetal2 crossings, committed
.PHONY: feeds
feeds: finish
	FEED_ODB=$(FLOW_FINAL_ODB) FEED_TOML=signoff/rxbf_slice.feeds.toml \
	    openroad -exit -no_init -threads 1 scripts/feed_points.tcl
