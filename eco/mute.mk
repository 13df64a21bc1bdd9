# ==========================================================================
# mute.mk: release 1.3 sources, synthesis and bench
# ==========================================================================

MUTE_WORK    := $(CURDIR)/build/mute
MUTE_SRC     := $(MUTE_WORK)/src
MUTE_PATCH   := $(CURDIR)/eco/mute.patch
MUTE_CONFIG  := signoff/$(DESIGN)_mute.toml
MUTE_NETLIST := $(MUTE_WORK)/flow/results/ihp-sg13g2/$(DESIGN)/base/1_2_yosys.v

.PHONY: mute-src mute-synth mute-bench mute-function

# --------------------------------------------------------------------------
# Patched copy: release 1.1's patch, then the mute patch
# --------------------------------------------------------------------------

# Made again only when a patch or a copied source changes, so that a running
# 1.3 stage keeps its files
MUTE_CONTENT = cat $(SAT_PATCH) $(MUTE_PATCH) | sha1sum; \
	find $(SAT_SOURCES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha1sum

mute-src:
	@content=$$( { $(MUTE_CONTENT); } | sha1sum | cut -c1-40); \
	if [ -f $(MUTE_SRC)/.content ] && [ "$$(cat $(MUTE_SRC)/.content)" = "$$content" ]; then \
	    echo "mute-src: patched copy up to date ($$content)"; \
	else \
	    echo "mute-src: patched copy made for content $$content"; \
	    rm -rf $(MUTE_SRC) && mkdir -p $(MUTE_SRC) && \
	    cp -R $(SAT_SOURCES) $(MUTE_SRC)/ && \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(MUTE_SRC) -i $(SAT_PATCH) && \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(MUTE_SRC) -i $(MUTE_PATCH) && \
	    echo $$content > $(MUTE_SRC)/.content; \
	fi

# --------------------------------------------------------------------------
# Synthesis with the release 1.0 settings, the equivalence reference
# --------------------------------------------------------------------------

mute-synth: mute-src
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(MUTE_SRC)/flow/config.mk \
		WORK_HOME=$(MUTE_WORK)/flow NUM_CORES=$(THREADS) synth
	for bit in 0 1; do \
	    grep -Eq "^ *sg13g2_[a-z]*df[a-z0-9_]* +\\\\u_config_regs\.mute\[$$bit\]" $(MUTE_NETLIST) \
	        || { echo "mute-synth: no flop u_config_regs.mute[$$bit] in $(MUTE_NETLIST)"; exit 1; }; \
	done

# --------------------------------------------------------------------------
# Sign-off function checks of the patched copy
# --------------------------------------------------------------------------

mute-bench: mute-src
	signoff run $(MUTE_CONFIG) --only lock,design,bench --out build/signoff/mute_bench

mute-function: mute-src
	signoff run $(MUTE_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIM_THREADS) --out build/signoff/mute_function
