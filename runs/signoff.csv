name,figure,value
lpd,bench_lines_per_kcycle,1000
lpd,bench_lookup_latency_cycles,4
lpd,bench_lookups_per_kcycle,1000
lpd,bench_offsets_per_cycle,64
lpd,cell_area_um2,9623.44
lpd,core_area_um2,31666.4
lpd,die_area_um2,33254.5
lpd,excepted_endpoints,0
lpd,exceptions,2
lpd,hold_slack_ns,0.012601
lpd,line_rate_per_kcycle_at_64_offsets,1000
lpd,period_ns,0.909
lpd,power_mw,54.5063
lpd,setup_slack_ns,0.070629
lpd,synth_cells,50708
lpd,timed_endpoints,46742
lpd,wire_length_um,542348
lpd_1g25,bench_lines_per_kcycle,1000
lpd_1g25,bench_lookup_latency_cycles,4
lpd_1g25,bench_lookups_per_kcycle,1000
lpd_1g25,bench_offsets_per_cycle,64
lpd_1g25,cell_area_um2,9990.8
lpd_1g25,core_area_um2,31666.4
lpd_1g25,die_area_um2,33254.5
lpd_1g25,excepted_endpoints,0
lpd_1g25,exceptions,2
lpd_1g25,hold_slack_ns,0.012306
lpd_1g25,line_rate_per_kcycle_at_64_offsets,1000
lpd_1g25,period_ns,0.8
lpd_1g25,power_mw,58.8945
lpd_1g25,setup_slack_ns,0.036411
lpd_1g25,synth_cells,57939
lpd_1g25,timed_endpoints,43874
lpd_1g25,wire_length_um,656487
lpd_eco,bench_lines_per_kcycle,1000
lpd_eco,bench_lookup_latency_cycles,4
lpd_eco,bench_lookups_per_kcycle,1000
lpd_eco,bench_offsets_per_cycle,64
lpd_eco,cell_area_um2,9623.44
lpd_eco,core_area_um2,31666.4
lpd_eco,die_area_um2,33254.5
lpd_eco,excepted_endpoints,0
lpd_eco,exceptions,2
lpd_eco,hold_slack_ns,0.011487
lpd_eco,line_rate_per_kcycle_at_64_offsets,1000
lpd_eco,period_ns,0.909
lpd_eco,power_mw,53.5036
lpd_eco,setup_slack_ns,0.038071
lpd_eco,synth_cells,50708
lpd_eco,timed_endpoints,46742
lpd_eco,wire_length_um,542348
lpd_metal,bench_lines_per_kcycle,1000
lpd_metal,bench_lookup_latency_cycles,4
lpd_metal,bench_lookups_per_kcycle,1000
lpd_metal,bench_offsets_per_cycle,64
lpd_metal,cell_area_um2,9623.44
lpd_metal,core_area_um2,31666.4
lpd_metal,die_area_um2,33254.5
lpd_metal,excepted_endpoints,0
lpd_metal,exceptions,2
lpd_metal,hold_slack_ns,0.011487
lpd_metal,line_rate_per_kcycle_at_64_offsets,1000
lpd_metal,period_ns,0.909
lpd_metal,power_mw,53.5203
lpd_metal,setup_slack_ns,0.038071
lpd_metal,synth_cells,50503
lpd_metal,timed_endpoints,46746
lpd_metal,wire_length_um,543595
