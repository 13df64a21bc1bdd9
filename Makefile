# ==========================================================================
# Makefile: build, test and sign-off targets of rxbf_slice
# ==========================================================================

SHELL       := /bin/bash
DESIGN      := rxbf_slice
CONFIG      := signoff/$(DESIGN).toml
PYTHON      ?= python3
PYTHON_EXE  ?= /opt/eda/bin/python3
THREADS     ?= 8
SIM_THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all loop-check ci ci-function ci-layout script-tests checks cases model-test bench function mutants early floorplan-check signoff picture clean

all: ci

# --------------------------------------------------------------------------
# Reference model and bench
# --------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIM_THREADS) --out build/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants,coverage -j $(SIM_THREADS) --out build/signoff/mutants

# --------------------------------------------------------------------------
# Physical flow
# --------------------------------------------------------------------------

include flow/flow.mk
include eco/sat.mk

early: place
	signoff run $(CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff/early

floorplan-check: place
	FLOORPLAN_ODB=$(FLOW_PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# --------------------------------------------------------------------------
# Continuous integration: model, bench, mutants, flow to global placement
# --------------------------------------------------------------------------

# The bench side and the layout side are independent, so `make -j2 ci` runs
# them side by side
ci: ci-function ci-layout

# Release 1.1's bench runs beside the function checks of release 1.0
ci-function: model-test script-tests sat-src
	$(MAKE) function & function=$$!; \
	$(MAKE) sat-bench; sat=$$?; \
	wait $$function && exit $$sat

# The project's own checks on bad inputs that must fail them
script-tests:
	bash tests/def_wires/run.sh

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) floorplan-check

# --------------------------------------------------------------------------
# Full sign-off and hand-off views
# --------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed.
# RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=

signoff: views
	mkdir -p build/checks
	status=0; \
	$(MAKE) --no-print-directory checks > build/checks/checks.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(RECORD) --out build/signoff/$(DESIGN) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/checks.log; \
	exit $$status

# The project's own checks on the final database, its netlist and the
# hand-off views, each run even when another fails
checks:
	status=0; \
	FLOORPLAN_ODB=$(FLOW_FINAL_ODB) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory loop-check || status=1; \
	bash scripts/scan_shift.sh $(FLOW_FINAL_RESULTS)/6_final.v || status=1; \
	bash scripts/reset_xcheck.sh $(FLOW_FINAL_RESULTS)/6_final.v || status=1; \
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(FLOW_FINAL_ODB) CLOCK_SPEF=$(FLOW_FINAL_RESULTS)/6_final_$$corner.spef \
	        openroad -exit -no_init -threads 1 scripts/clock_report.tcl || status=1; \
	done; \
	$(MAKE) --no-print-directory read-views || status=1; \
	if [ $$status -ne 0 ]; then echo "checks: at least one project check failed"; fi; \
	exit $$status

# Filter loops on the final database in both modes, with the exceptions of
# each mode listed
loop-check:
	status=0; \
	for mode in func shift; do \
	    LOOP_MODE=$$mode LOOP_DESIGN=$(FLOW_FINAL_ODB) LOOP_SPEF=$(FLOW_FINAL_RESULTS)/6_final_slow.spef \
	        openroad -exit -no_init -threads 1 scripts/loop_slack.tcl || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff

# --------------------------------------------------------------------------
# Unit map of the placed slice
# --------------------------------------------------------------------------

picture:
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DUMP=build/picture/units.txt \
		openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/units.txt runs/placed.png
