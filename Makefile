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

.PHONY: all flows loop-check ci ci-function ci-layout script-tests checks cases model-test bench function mutants early floorplan-check signoff picture clean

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
include eco/sat_layout.mk
include lp/lp.mk
include eco/mute.mk
include eco/mute_layout.mk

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

# The benches of releases 1.1 and 1.3 run beside the function checks of
# release 1.0
ci-function: model-test script-tests sat-src mute-src
	$(PYTHON) $(MUTE_SRC)/model/test_model.py
	$(MAKE) function & function=$$!; \
	$(MAKE) mute-bench & mute=$$!; \
	$(MAKE) sat-bench; sat=$$?; \
	wait $$mute; mute=$$?; \
	wait $$function && [ $$sat -eq 0 ] && [ $$mute -eq 0 ]

# The project's own checks on bad inputs that must fail them
script-tests:
	bash tests/def_wires/run.sh
	bash tests/antenna_strict/run.sh

# The flow through global placement is release 1.2's
ci-layout:
	$(MAKE) lp-place
	$(MAKE) lp-early
	$(MAKE) lp-floorplan-check

# --------------------------------------------------------------------------
# Full sign-off and hand-off views
# --------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed.
# RECORD=--record writes the run's figures to runs/signoff.csv. The flows
# of release 1.0 and release 1.2 run side by side, release 1.1's ECO
# follows release 1.0 and release 1.3's follows release 1.2. A flow
# repeats bit for bit only at a fixed thread count: release 1.0 was built
# and released at eight threads (runs 10 and 13), so it keeps eight, and
# release 1.2 and the release 1.3 ECO run at seven, the count their
# committed views were written at, fifteen threads in all on fifteen cores.
# The four sign-off runs then go in two waves of two, releases 1.2 and 1.3
# first, while the project's own checks run on each final database. A
# sign-off run holds about 6 GB itself and each of its parallel jobs up to
# 3.3 GB in KLayout; four side by side at three jobs each ran the 48 GB
# machine out of memory (run 20); two at four jobs each hold about 38 GB.
RECORD            ?=
RELEASE10_THREADS ?= 8
LP_FLOW_THREADS   ?= 7
SIGNOFF_JOBS      ?= 4
RELEASES          := 10 sat lp mute
SIGNOFF_WAVES     := lp,mute 10,sat

flows:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory views sat-views sat-synth THREADS=$(RELEASE10_THREADS) > build/flows_10_11.log 2>&1 & release10=$$!; \
	$(MAKE) --no-print-directory lp-views mute-views mute-synth LP_THREADS=$(LP_FLOW_THREADS) \
	    MUTE_THREADS=$(LP_FLOW_THREADS) THREADS=$(LP_FLOW_THREADS) > build/flows_12_13.log 2>&1 & release12=$$!; \
	wait $$release10 || status=1; \
	wait $$release12 || status=1; \
	tail -n 5 build/flows_10_11.log build/flows_12_13.log; \
	exit $$status

signoff: flows
	mkdir -p build/checks
	status=0; \
	{ for release in $(RELEASES); do \
	      case $$release in \
	          10)   args="" ;; \
	          sat)  args="CHECK_RESULTS=$(SAT_RESULTS) CHECK_VIEWS=$(SAT_VIEW_DIR) CHECK_CONFIG=$(SAT_CONFIG)" ;; \
	          lp)   args="CHECK_RESULTS=$(LP_ECO_RESULTS) CHECK_VIEWS=$(LP_VIEW_DIR) CHECK_CONFIG=$(LP_CONFIG)" ;; \
	          mute) args="CHECK_RESULTS=$(MUTE_RESULTS) CHECK_VIEWS=$(MUTE_VIEW_DIR) CHECK_CONFIG=$(MUTE_CONFIG)" ;; \
	      esac; \
	      $(MAKE) --no-print-directory checks $$args > build/checks/checks_$$release.log 2>&1; \
	      echo $$? > build/checks/checks_$$release.status; \
	  done; } & checks=$$!; \
	for wave in $(SIGNOFF_WAVES); do \
	    pids=""; \
	    for release in $$(echo $$wave | tr , ' '); do \
	        case $$release in \
	            10)   config=$(CONFIG);      out=$(DESIGN) ;; \
	            sat)  config=$(SAT_CONFIG);  out=$(DESIGN)_sat ;; \
	            lp)   config=$(LP_CONFIG);   out=$(DESIGN)_lp ;; \
	            mute) config=$(MUTE_CONFIG); out=$(DESIGN)_mute ;; \
	        esac; \
	        echo "signoff: $$release from $$(date +%H:%M:%S)"; \
	        signoff run $$config -j $(SIGNOFF_JOBS) $(RECORD) --out build/signoff/$$out \
	            > build/checks/signoff_$$release.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	wait $$checks; \
	for release in $(RELEASES); do \
	    echo "== sign-off, $$release"; cat build/checks/signoff_$$release.log; \
	done; \
	for release in $(RELEASES); do \
	    echo "== project checks, $$release"; cat build/checks/checks_$$release.log; \
	    grep -qx 0 build/checks/checks_$$release.status || status=1; \
	done; \
	exit $$status

# The project's own checks on a final database, its netlist and its
# hand-off views, each run even when another fails
CHECK_RESULTS ?= $(FLOW_FINAL_RESULTS)
CHECK_VIEWS   ?= $(VIEW_DIR)
CHECK_CONFIG  ?= $(CONFIG)
ANTENNA_THREADS ?= 2

checks:
	status=0; \
	FLOORPLAN_ODB=$(CHECK_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory loop-check CHECK_RESULTS=$(CHECK_RESULTS) || status=1; \
	bash scripts/scan_shift.sh $(CHECK_RESULTS)/6_final.v || status=1; \
	bash scripts/reset_xcheck.sh $(CHECK_RESULTS)/6_final.v || status=1; \
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(CHECK_RESULTS)/6_final.odb CLOCK_SPEF=$(CHECK_RESULTS)/6_final_$$corner.spef \
	        openroad -exit -no_init -threads 1 scripts/clock_report.tcl || status=1; \
	done; \
	$(MAKE) --no-print-directory read-views VIEW_DIR=$(CHECK_VIEWS) CONFIG=$(CHECK_CONFIG) || status=1; \
	bash scripts/antenna_strict.sh $(CHECK_RESULTS)/6_final.gds $(DESIGN) $(CHECK_RESULTS)/antenna_strict $(ANTENNA_THREADS) || status=1; \
	if [ $$status -ne 0 ]; then echo "checks: at least one project check failed"; fi; \
	exit $$status

# Filter loops on the final database in both modes, with the exceptions of
# each mode listed
loop-check:
	status=0; \
	for mode in func shift; do \
	    LOOP_MODE=$$mode LOOP_DESIGN=$(CHECK_RESULTS)/6_final.odb LOOP_SPEF=$(CHECK_RESULTS)/6_final_slow.spef \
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
