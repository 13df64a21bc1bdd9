# ==========================================================================
# sat.mk: release 1.1 sources, synthesis and bench
# ==========================================================================

SAT_WORK    := $(CURDIR)/build/sat
SAT_SRC     := $(SAT_WORK)/src
SAT_PATCH   := $(CURDIR)/eco/sat.patch
SAT_CONFIG  := signoff/$(DESIGN)_sat.toml
SAT_NETLIST := $(SAT_WORK)/flow/results/ihp-sg13g2/$(DESIGN)/base/1_2_yosys.v
SAT_SOURCES := rtl model tb tests constraints flow design.json

.PHONY: sat-src sat-synth sat-bench sat-function

# --------------------------------------------------------------------------
# Patched copy of the release 1.0 sources
# --------------------------------------------------------------------------

# Hunks must apply exactly, so a patch that has drifted from the sources
# stops the build instead of leaving rejects behind
sat-src:
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -R $(SAT_SOURCES) $(SAT_SRC)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(SAT_SRC) -i $(SAT_PATCH)

# --------------------------------------------------------------------------
# Synthesis with the release 1.0 settings
# --------------------------------------------------------------------------

sat-synth:
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SAT_SRC)/flow/config.mk \
		WORK_HOME=$(SAT_WORK)/flow NUM_CORES=$(THREADS) synth
	for bit in 0 1; do \
	    grep -Eq "^ *sg13g2_[a-z]*df[a-z0-9_]* +\\\\u_config_regs\.sat_flags\[$$bit\]" $(SAT_NETLIST) \
	        || { echo "sat-synth: no flop u_config_regs.sat_flags[$$bit] in $(SAT_NETLIST)"; exit 1; }; \
	done

# --------------------------------------------------------------------------
# Sign-off function checks of the patched copy
# --------------------------------------------------------------------------

sat-bench:
	signoff run $(SAT_CONFIG) --only lock,design,bench --out build/signoff/sat_bench

sat-function:
	signoff run $(SAT_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIM_THREADS) --out build/signoff/sat_function
