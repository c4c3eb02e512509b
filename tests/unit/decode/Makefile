# ==============================================================================
# Makefile -- unit testbench of the length decoders
# ==============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
BUILD   ?= $(ROOT)/build/decode
RANDOM  ?= 3000
SEEDS   ?= 1 2 3
TABLES  := $(ROOT)/doc/opcode_tables.rst
LENGTHS := $(ROOT)/tests/cases/decode_lengths.txt
LINES   := $(ROOT)/tests/cases/decode_lines.txt
SOURCES := $(shell sed 's|^|$(ROOT)/|' files.f)

.PHONY: all corpus clean

# Directed and random lines at both sizes
all: $(BUILD)/v64/Vtb_decode $(BUILD)/v32/Vtb_decode
	for size in 64 32; do \
	  for seed in $(SEEDS); do \
	    $(BUILD)/v$$size/Vtb_decode +tables=$(TABLES) +random=$(RANDOM) +verilator+seed+$$seed || exit 1; \
	  done; \
	done

# The disassembler corpus and its lines at both sizes
corpus: $(BUILD)/v64/Vtb_decode $(BUILD)/v32/Vtb_decode $(LENGTHS) $(LINES)
	for size in 64 32; do \
	  $(BUILD)/v$$size/Vtb_decode +tables=$(TABLES) +random=0 +lengths=$(LENGTHS) +lines=$(LINES) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

# The 32-offset build swaps in a copy of the package with the size changed.
$(BUILD)/pkg32/lpd_pkg.sv: $(ROOT)/rtl/lpd_pkg.sv
	mkdir -p $(@D)
	sed 's/OFFSETS_PER_CYCLE = 64;/OFFSETS_PER_CYCLE = 32;/' $< > $@
	grep -q 'OFFSETS_PER_CYCLE = 32;' $@

$(BUILD)/v64/Vtb_decode: $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_decode \
	  -Mdir $(@D) $(SOURCES)

$(BUILD)/v32/Vtb_decode: $(SOURCES) $(BUILD)/pkg32/lpd_pkg.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_decode \
	  -Mdir $(@D) $(BUILD)/pkg32/lpd_pkg.sv $(filter-out $(ROOT)/rtl/lpd_pkg.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)/v64 $(BUILD)/v32 $(BUILD)/pkg32
