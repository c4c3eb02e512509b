# ==============================================================================
# leakage.mk -- slow-corner leakage of the final layout
# ==============================================================================

.PHONY: leakage-ss check-leakage-selftest

LEAKAGE_SS      = $${PYTHON_EXE:-python3} scripts/leakage_ss.py \
                  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --macro-lib $(MEMORY_LIBS_SLOW)
LEAKAGE_KEY     = leakage_ss_100c
LEAKAGE_FALL    = 40

# ------------------------------------------------------------------------------
# Final layout, report only
# ------------------------------------------------------------------------------

# The 1.25 GHz grade has no leakage goal beyond the SLVT share. The figures
# go into the run records beside release 1.4's.
leakage-ss:
	mkdir -p $(BUILD)
	$(LEAKAGE_SS) --def $(FINAL_DIR)/$(TOP).def --report $(BUILD)/leakage_ss.rpt

# ------------------------------------------------------------------------------
# Planted cases
# ------------------------------------------------------------------------------

# A miss with no pending row and a pass with a stale row must each exit 1,
# and an unknown master 2. A listed miss must pass.
LEAKAGE_CASES   = $(BUILD)/leakage-cases
LEAKAGE_CASE    = $(LEAKAGE_SS) --base tests/cases/leakage_base.def --min-fall $(LEAKAGE_FALL) \
                  --key $(LEAKAGE_KEY)

check-leakage-selftest:
	rm -rf $(LEAKAGE_CASES)
	mkdir -p $(LEAKAGE_CASES)
	printf '# no rows\n' > $(LEAKAGE_CASES)/pending_empty
	printf '$(LEAKAGE_KEY)  planted case\n' > $(LEAKAGE_CASES)/pending_listed
	@check() { \
	  expected=$$1; shift; $(LEAKAGE_CASE) "$$@" > $(LEAKAGE_CASES)/last.log; status=$$?; \
	  tail -1 $(LEAKAGE_CASES)/last.log; \
	  if [ $$status -ne $$expected ]; then echo "selftest: $$* exited $$status, not $$expected"; exit 1; fi; \
	}; \
	check 1 --eco tests/cases/leakage_eco_miss.def --pending $(LEAKAGE_CASES)/pending_empty && \
	check 1 --eco tests/cases/leakage_eco_pass.def --pending $(LEAKAGE_CASES)/pending_listed && \
	check 2 --eco tests/cases/leakage_unknown.def --pending $(LEAKAGE_CASES)/pending_empty && \
	check 0 --eco tests/cases/leakage_eco_miss.def --pending $(LEAKAGE_CASES)/pending_listed
