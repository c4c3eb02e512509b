# ==============================================================================
# census.mk -- hold buffers by class, with area and power
# ==============================================================================

.PHONY: hold-census check-census-selftest register-offsets

BUFFER_CENSUS   = $${PYTHON_EXE:-python3} scripts/buffer_census.py
CENSUS_LEFS    ?= $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(MEMORY_LEFS)

# ------------------------------------------------------------------------------
# Final layout, for the run records
# ------------------------------------------------------------------------------

# The census needs the sign-off power table of the same layout, so it runs
# after make signoff. CENSUS_BASE names the build folder of an earlier layout
# (for example release 2.0's), which then heads every table.
CENSUS_LABEL   ?= final
CENSUS_DEF     ?= $(FINAL_DIR)/$(TOP).def
CENSUS_NETLIST ?= $(FINAL_DIR)/$(TOP).v
CENSUS_POWER   ?= $(POWER_TABLE)
CENSUS_OUT     ?= $(BUILD)/census
CENSUS_BASE    ?=

CENSUS_BASE_ARGS = --netlist base=$(CENSUS_BASE)/flow/final/$(TOP).v \
                   --power-table base=$(CENSUS_BASE)/signoff/$(TOP)_1g25/power/instances.tsv

hold-census:
	mkdir -p $(CENSUS_OUT)
	$(BUFFER_CENSUS) $(if $(CENSUS_BASE),base=$(CENSUS_BASE)/flow/final/$(TOP).def) \
	  $(CENSUS_LABEL)=$(CENSUS_DEF) --netlist $(CENSUS_LABEL)=$(CENSUS_NETLIST) \
	  --power-table $(CENSUS_LABEL)=$(CENSUS_POWER) $(if $(CENSUS_BASE),$(CENSUS_BASE_ARGS)) \
	  $(addprefix --lef ,$(CENSUS_LEFS)) --out $(CENSUS_OUT)

# ------------------------------------------------------------------------------
# Planted cases
# ------------------------------------------------------------------------------

# The good case must pass with its known totals. A master without a size, a
# hold buffer missing from the power table or listed there with another
# master, an unreadable power row and a netlist that disagrees with the DEF
# must each stop the census with 2.
CENSUS_CASES    = $(BUILD)/census-cases
CENSUS_CASE     = $(BUFFER_CENSUS) case=$(CENSUS_CASES)/census_good.def --out $(CENSUS_CASES)/out

check-census-selftest:
	rm -rf $(CENSUS_CASES)
	mkdir -p $(CENSUS_CASES)
	$${PYTHON_EXE:-python3} tests/cases/census_cases.py $(CENSUS_CASES)
	@check() { \
	  expected=$$1; message=$$2; shift 2; $(CENSUS_CASE) "$$@" > $(CENSUS_CASES)/last.log 2>&1; status=$$?; \
	  grep -E "$$message" $(CENSUS_CASES)/last.log || tail -1 $(CENSUS_CASES)/last.log; \
	  if [ $$status -ne $$expected ]; then echo "selftest: $$* exited $$status, not $$expected"; exit 1; fi; \
	  if ! grep -qE "$$message" $(CENSUS_CASES)/last.log; then echo "selftest: $$* did not report $$message"; exit 1; fi; \
	}; \
	cases=$(CENSUS_CASES); good="--netlist $$cases/census_good.v --lef $$cases/census_cells.lef"; \
	check 0 '^all scan links +2 +0\.17 +0\.553 ' $$good --power-table $$cases/census_power.tsv && \
	check 0 '^all +4 +0\.35 +1\.456 ' $$good --power-table $$cases/census_power.tsv && \
	check 2 'FAIL: case: no SIZE for 1 masters \(BUFx4_ASAP7_75t_L\)' \
	  --lef $$cases/census_no_master.lef --power-table $$cases/census_power.tsv && \
	check 2 'FAIL: case: no SIZE for 1 masters \(FILLERxp5_ASAP7_75t_L\)' \
	  --lef $$cases/census_no_size.lef --power-table $$cases/census_power.tsv && \
	check 2 'FAIL: .*census_power_missing.tsv: no row for 1 of 4 hold buffers \(hold3\)' \
	  $$good --power-table $$cases/census_power_missing.tsv && \
	check 2 'FAIL: .*census_power_stale.tsv: hold4 is BUFx2_ASAP7_75t_L, the layout has BUFx4_ASAP7_75t_L' \
	  $$good --power-table $$cases/census_power_stale.tsv && \
	check 2 'FAIL: .*census_power_garbled.tsv line [0-9]+: unreadable power row' \
	  $$good --power-table $$cases/census_power_garbled.tsv && \
	check 2 "FAIL: .*census_swapped.v: hold2 has cell 'BUFx2_ASAP7_75t_L'" \
	  --netlist $$cases/census_swapped.v --lef $$cases/census_cells.lef

# ------------------------------------------------------------------------------
# Register groups' clock against the port reference
# ------------------------------------------------------------------------------

# Each corner in a session of its own, on sign-off's extraction of the final
# layout (after make signoff). The fill link, F1 and W1 groups by default.
OFFSETS_GROUPS  ?= ^u_fill\.|g_f1\[|\.w1_
OFFSETS_SPEF    ?= $(BUILD)/signoff/$(TOP)_1g25/parasitics
OFFSETS_OUT     ?= $(BUILD)/register-offsets
OFFSETS_CORNERS  = fast:FF slow:SS typ:TT

register-offsets:
	mkdir -p $(OFFSETS_OUT)
	@for item in $(OFFSETS_CORNERS); do corner=$${item%%:*}; spef=$${item##*:}; \
	  test -s $(OFFSETS_SPEF)/$$spef.spef || { echo "register-offsets: no $(OFFSETS_SPEF)/$$spef.spef"; exit 1; }; \
	  $(PNR) CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS_TYPICAL)' \
	    OFFSETS_ODB=$(abspath $(FINAL_DIR))/$(TOP).odb OFFSETS_SPEF=$(abspath $(OFFSETS_SPEF))/$$spef.spef \
	    OFFSETS_SDC=$(abspath $(SYNTH_SDC)) OFFSETS_GROUPS='$(OFFSETS_GROUPS)' \
	    OFFSETS_OUT=$(abspath $(OFFSETS_OUT))/$$spef.txt RUN_LOG_NAME_STEM=offsets_$$corner \
	    run RUN_SCRIPT=$(abspath scripts/register_offsets.tcl) > $(OFFSETS_OUT)/$$spef.log 2>&1 || \
	    { tail -5 $(OFFSETS_OUT)/$$spef.log; exit 1; }; \
	  cat $(OFFSETS_OUT)/$$spef.txt; done
