# ============================================================================
# bench_g.mk : wrapper bench, mutants and sign-off of revision G
# ============================================================================
# Included by the Makefile after revision_g.mk, whose REV_G_* variables it
# uses.

.PHONY: bench-g-wrapper mutants-g ci-signoff-g

# ----------------------------------------------------------------------------
# Wrapper testbench
# ----------------------------------------------------------------------------

# Both SRAM wrappers of the patched RTL on their own, in function and in scan
# shift (tb/sram_wrapper_tb.sv)
G_WRAPPER_DIR    = $(REV_G_DIR)/wrapper
G_WRAPPER_TOP    = sram_wrapper_tb
G_WRAPPER_FILES  = $(addprefix $(REV_G_DIR)/rtl/,mcif_clock_gate.sv mcif_ram_256x128.sv mcif_ram_256x64.sv) \
                   $(sort $(wildcard tb/models/*.v)) tb/sram_wrapper_tb.sv
INPUTS.bench-g-wrapper   = $(REV_G_LIST) $(G_WRAPPER_FILES)
SETTINGS.bench-g-wrapper = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/stamps/bench-g-wrapper.sha: | $(REV_G_LIST)

$(G_WRAPPER_DIR)/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench-g-wrapper.sha
	rm -rf $(G_WRAPPER_DIR)
	mkdir -p $(G_WRAPPER_DIR)
	$(SIM_BUILD) $(G_WRAPPER_DIR)/obj --top-module $(G_WRAPPER_TOP) -I$(REV_G_DIR)/rtl $(G_WRAPPER_FILES) \
	    > $(G_WRAPPER_DIR)/build.log 2>&1 || { tail -20 $(G_WRAPPER_DIR)/build.log; exit 1; }

# The run must end with BENCH PASS
bench-g-wrapper: $(G_WRAPPER_DIR)/obj/$(SIM_PROGRAM)
	@log=$(G_WRAPPER_DIR)/run.log; \
	$< > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $(G_WRAPPER_TOP)"; \
	else \
	    grep -E '^(WRAPPER FAIL|BENCH FAIL)' $$log; \
	    echo "FAIL $(G_WRAPPER_TOP) (see $$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Mutants and sign-off
# ----------------------------------------------------------------------------

# Faults in the revision G changes against its runs, the gating check and the
# wrapper bench (tests/mutants_g.py)
mutants-g: $(REV_G_LIST)
	$(PYTHON) tests/mutants_g.py --build $(BUILD) --work $(REV_G_DIR)/mutants --threads $(THREADS) --jobs 4

ci-signoff-g: $(REV_G_LIST)
	$(SIGNOFF) $(REV_G_CONFIG) --only lock,design,bench
