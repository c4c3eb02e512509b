# ==============================================================================
# Makefile -- build, test and hand-off targets for lpd
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
TOP        := lpd

.PHONY: all synth place route final signoff ci checks model clean

all: final

# Tool-specific recipes and flow stages
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
