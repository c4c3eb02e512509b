name,figure,value
lpd,bench_lines_per_kcycle,1000
lpd,bench_lookup_latency_cycles,4
lpd,bench_lookups_per_kcycle,1000
lpd,bench_offsets_per_cycle,64
lpd,cell_area_um2,9449.72
lpd,core_area_um2,31666.4
lpd,die_area_um2,33254.5
lpd,excepted_endpoints,0
lpd,exceptions,2
lpd,hold_slack_ns,0.012323
lpd,line_rate_per_kcycle_at_64_offsets,1000
lpd,period_ns,0.909
lpd,power_mw,54.0798
lpd,setup_slack_ns,0.073791
lpd,synth_cells,50708
lpd,timed_endpoints,46742
lpd,wire_length_um,541038
