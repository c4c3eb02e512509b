# Phyllite-LPD length predecode engine: limits of the specification
# SS 0.63 V 100 C with OCV, hold also at FF (the kit's default corners)

kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the planned 80,000 instances

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry the grid

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                    # 1.1 GHz
uncertainty_ns = [0.008, 0.027]      # hold, setup

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift, test mode only
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface, counted from the mean clock arrival

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"         # last stage of the core's clock distribution
load_ff = 4

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.365]              # fill link
output_ns = [0.0, 0.365]             # fill ready and acknowledge

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.455]              # lookup request

[[timing.port]]
name = "response_*"
modes = ["func"]
output_ns = [0.0, 0.410]             # lookup response

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]              # reset and scan ports
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]                # half the shift period to the tester
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Outline fixed at RTL freeze: 62% starting utilization, 1.5:1 tall

[[goal]]
figure = "die_area_um2"
max = 33255                          # die 149.472 x 222.480 um

# Throughput and latency, from the testbench's workload run

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_offsets_per_cycle"
min = 32
max = 64

[[goal]]
figure = "line_rate_per_kcycle_at_64_offsets"
value = "bench_lines_per_kcycle * 64 / bench_offsets_per_cycle"
min = 1000
