# ==============================================================================
# spares.mk -- spare-cell provision of the routed layout
# ==============================================================================

.PHONY: check-spares check-spares-selftest

CHECK_SPARES    = $${PYTHON_EXE:-python3} scripts/check_spares.py
SPARE_DEF      ?= $(FINAL_DIR)/$(TOP).def
SPARE_PLAN     ?= $(FLOW_RESULTS)/spare_plan.csv
SPARE_REGIONS  ?= $(FLOW_RESULTS)/spare_regions.csv
SPARE_LIST     ?= $(BUILD)/spare_list.csv
SPARE_LEFS     ?= $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(MEMORY_LEFS)

# ------------------------------------------------------------------------------
# Spare clusters against their plan
# ------------------------------------------------------------------------------

check-spares:
	mkdir -p $(BUILD)
	$(CHECK_SPARES) --def $(SPARE_DEF) --plan $(SPARE_PLAN) --regions $(SPARE_REGIONS) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --report $(BUILD)/check_spares.rpt \
	  --list $(SPARE_LIST)

# ------------------------------------------------------------------------------
# Planted cases
# ------------------------------------------------------------------------------

# The good layout must pass. Each planted fault must exit 1 with a FAIL line
# that names it, and a missing plan must stop the check with 2. A floating
# input passes once its spare is listed as in use, and a listed spare that
# the plan lacks stops the check.
SPARE_CASES     = $(BUILD)/spare-cases
SPARE_CASE      = $(CHECK_SPARES) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

check-spares-selftest:
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	$${PYTHON_EXE:-python3} tests/cases/spares_cases.py $(SPARE_CASES)
	@check() { \
	  expected=$$1; fault=$$2; shift 2; $(SPARE_CASE) "$$@" > $(SPARE_CASES)/last.log; status=$$?; \
	  if [ -n "$$fault" ]; then grep -E "^FAIL $$fault" $(SPARE_CASES)/last.log; fi; \
	  tail -1 $(SPARE_CASES)/last.log; \
	  if [ $$status -ne $$expected ]; then echo "selftest: $$* exited $$status, not $$expected"; exit 1; fi; \
	  if [ -n "$$fault" ] && ! grep -qE "^FAIL $$fault" $(SPARE_CASES)/last.log; then \
	    echo "selftest: $$* did not report $$fault"; exit 1; fi; \
	}; \
	plan="--plan $(SPARE_CASES)/spares_plan.csv"; regions="--regions $(SPARE_CASES)/spares_regions.csv"; \
	check 0 '' --def $(SPARE_CASES)/spares_good.def $$plan $$regions && \
	check 1 'spare_pick_00_xor2_0: not in the DEF' \
	  --def $(SPARE_CASES)/spares_removed.def $$plan $$regions && \
	check 1 'spare_strip_00_aoi21_0/B input: floating' \
	  --def $(SPARE_CASES)/spares_floating.def $$plan $$regions && \
	check 1 'spare_strip_00_nand2_1: at \(5\.670, 12\.150\), planned \(5\.616, 12\.150\)' \
	  --def $(SPARE_CASES)/spares_moved.def $$plan $$regions && \
	check 1 'spare_pick_00_nand2_0/Y output: net .* reaches u_logic\.g_inv/A' \
	  --def $(SPARE_CASES)/spares_load.def $$plan $$regions && \
	check 1 'region strip reach: largest distance .* limit 8\.00 um' \
	  --def $(SPARE_CASES)/spares_good.def $$plan \
	  --regions $(SPARE_CASES)/spares_regions_tight.csv && \
	check 2 '' --def $(SPARE_CASES)/spares_good.def $$regions \
	  --plan $(SPARE_CASES)/missing_plan.csv && \
	printf 'spare_strip_00_aoi21_0\n' > $(SPARE_CASES)/used.txt && \
	printf 'spare_strip_99_aoi21_0\n' > $(SPARE_CASES)/used_unknown.txt && \
	check 0 '' --def $(SPARE_CASES)/spares_floating.def $$plan $$regions \
	  --used $(SPARE_CASES)/used.txt && \
	check 2 '' --def $(SPARE_CASES)/spares_good.def $$plan $$regions \
	  --used $(SPARE_CASES)/used_unknown.txt
