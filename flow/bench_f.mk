# ============================================================================
# bench_f.mk : mutants and testbench sign-off of revision F
# ============================================================================
# Included by the Makefile after revision_f.mk, whose REV_F_* variables it
# uses.

.PHONY: mutants-f ci-signoff-f

# Faults in the revision F changes against its runs (tests/mutants_f.py)
mutants-f: $(REV_F_LIST)
	$(PYTHON) tests/mutants_f.py --build $(BUILD) --work $(REV_F_DIR)/mutants --threads $(THREADS)

ci-signoff-f: $(REV_F_LIST)
	$(SIGNOFF) $(REV_F_CONFIG) --only lock,design,bench
