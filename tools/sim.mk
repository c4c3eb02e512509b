# ==============================================================================
# sim.mk -- netlist simulations and extra testbench runs
# ==============================================================================

.PHONY: scan-sim xprop-sim sim-bench sim-offsets32 sim-write-order

SIM_NETLIST  ?= $(FINAL_DIR)/$(TOP).v
SCAN_NETLIST ?= $(SIM_NETLIST)
SCAN_REPORT  ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_CHAINS  ?= 16
SCAN_DIR     ?= $(BUILD)/scan
XPROP_DIR    ?= $(BUILD)/xprop
SIM_THREADS  ?= 2
SIM_SEED     ?= 1

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit ships behavioural models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so each gets a renamed copy. The kit's
# primitives are defined once, in the RVT copy, which is read first: with a
# renamed set of primitives for each flavour, poppy took some of their
# instances in the RVT copy for unnamed module instances.
SIM_KIT_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES  := $(wildcard $(SIM_KIT_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(SIM_KIT_DIR)/empty.v
SIM_MODELS_DIR := $(BUILD)/gate-models
SIM_MODELS     := $(SIM_MODELS_DIR)/cells_R.v $(SIM_MODELS_DIR)/cells_L.v $(SIM_MODELS_DIR)/cells_SL.v
SIM_MACROS     := sim/fakeram_256x64.sv

$(SIM_MODELS_DIR)/cells_R.v: $(SIM_KIT_FILES)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$^)" || { echo "sim: no cell models in $(SIM_KIT_DIR)"; exit 1; }
	mkdir -p $(@D)
	cat $^ > $@

$(SIM_MODELS_DIR)/cells_%.v: $(SIM_KIT_FILES)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$^)" || { echo "sim: no cell models in $(SIM_KIT_DIR)"; exit 1; }
	mkdir -p $(@D)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The netlist runs from X with zero delays, so timing checks are off. poppy
# samples every flop before any flop output changes, also where clock buffer
# depths differ (seen with a skew of 12 buffers, on which Icarus raced), so the
# flop models get no unit delay. Another simulator may need one.
POPPY_NETLIST = nice poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/10ps --seed $(SIM_SEED)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-sim: $(SIM_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "scan-sim: no chain report $(SCAN_REPORT)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan/scan_chains.tcl -netlist $(SCAN_NETLIST) -report $(SCAN_REPORT) \
	  -chains $(SCAN_CHAINS) -out $(SCAN_DIR)
	set -o pipefail; \
	$(POPPY_NETLIST) -I $(SCAN_DIR) $(SIM_MODELS) $(SCAN_NETLIST) $(SIM_MACROS) \
	  tests/scan/scan_tb.sv --top scan_tb 2>&1 | tee $(SCAN_DIR)/scan_sim.log
	grep -q '^scan shift: .* no errors$$' $(SCAN_DIR)/scan_sim.log

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

xprop-sim: $(SIM_MODELS)
	@test -f $(SIM_NETLIST) || { echo "xprop-sim: no netlist $(SIM_NETLIST)"; exit 1; }
	mkdir -p $(XPROP_DIR)
	set -o pipefail; \
	$(POPPY_NETLIST) $(SIM_MODELS) $(SIM_NETLIST) $(SIM_MACROS) \
	  tests/xprop/xprop_tb.sv --top xprop_tb 2>&1 | tee $(XPROP_DIR)/xprop_sim.log
	grep -q '^four-state reset: no unknown control output$$' $(XPROP_DIR)/xprop_sim.log

# ------------------------------------------------------------------------------
# Top-level testbench
# ------------------------------------------------------------------------------

# The sign-off command runs the testbench in Verilator. These targets run the
# same runs in poppy, at the package's size, at 32 offsets per cycle, and on
# a copy of the RTL with a planted write-order fault.
BENCH_TOP     = $(call design_field,bench top)
BENCH_MODELS := sim/ICGx1_ASAP7_75t_L.sv $(SIM_MACROS)
BENCH_DIR    ?= $(BUILD)/bench
BENCH32_DIR  ?= $(BUILD)/bench-offsets32
ORDER_DIR    ?= $(BUILD)/bench-write-order
ORDER_PATCH  ?= tests/bench/write_order.patch
ORDER_RUNS   ?= workload hazards random

POPPY_BENCH = nice poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED) --top $(BENCH_TOP)

# The reset run asks Verilator for a random start state by plusarg, and gets
# poppy's own option for it instead.
BENCH_REPLACE = +verilator+rand+reset+2 {--two-state=random:$(SIM_SEED) --two-state-module $(TOP)}

RUN_BENCH = tclsh tests/bench/run_bench.tcl -design $(DESIGN_JSON) -sim "$(POPPY_BENCH)" \
              -models "$(BENCH_MODELS)" -replace "$(BENCH_REPLACE)"

sim-bench:
	$(RUN_BENCH) -out $(BENCH_DIR)

sim-offsets32:
	$(RUN_BENCH) -offsets 32 -out $(BENCH32_DIR)

# Passes only when every listed run fails on the write-order assertion
sim-write-order:
	$(RUN_BENCH) -patch $(ORDER_PATCH) -runs "$(ORDER_RUNS)" \
	  -expect "passes the older pending line" -out $(ORDER_DIR)
