# ==============================================================================
# entry_fill.mk -- planted faults in the entry fill logic
# ==============================================================================

.PHONY: sim-entry-fill-mutants

ENTRY_FILL_PATCHES ?= $(sort $(wildcard tests/bench/entry_fill_mutants/*.patch))
ENTRY_FILL_RUNS    ?= entry_fill random
ENTRY_FILL_DIR     ?= $(BUILD)/bench-entry-fill

# The runs must pass on the RTL as it stands, and each patch must then make
# every one of them fail. A patch that does not apply or build counts as not
# caught.
sim-entry-fill-mutants:
	@test -n "$(ENTRY_FILL_PATCHES)" || { echo "sim-entry-fill-mutants: no patches"; exit 1; }
	$(RUN_BENCH) -runs "$(ENTRY_FILL_RUNS)" -out $(ENTRY_FILL_DIR)/unpatched
	@missed=""; \
	for patch in $(ENTRY_FILL_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  $(RUN_BENCH) -patch $$patch -runs "$(ENTRY_FILL_RUNS)" -expect "BENCH FAIL" \
	    -out $(ENTRY_FILL_DIR)/$$name || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "sim-entry-fill-mutants: not caught:$$missed"; exit 1; fi; \
	echo "sim-entry-fill-mutants: all $(words $(ENTRY_FILL_PATCHES)) mutants caught"
