name,figure,value
crimper_sfc,bench_cell_latency,8
crimper_sfc,bench_combine_cells,6728
crimper_sfc,bench_combine_cycles,13463
crimper_sfc,bench_multipliers,6
crimper_sfc,cell_area_um2,876976
crimper_sfc,combine_throughput_ratio,1.00052
crimper_sfc,core_area_um2,5.44355e+06
crimper_sfc,die_area_um2,5.55764e+06
crimper_sfc,excepted_endpoints,0
crimper_sfc,exceptions,3
crimper_sfc,hold_slack_ns,0.026684
crimper_sfc,period_ns,11.428
crimper_sfc,power_mw,29.104
crimper_sfc,setup_slack_ns,0.540219
crimper_sfc,synth_cells,49775
crimper_sfc,timed_endpoints,23554
crimper_sfc,wire_length_um,3.68866e+06
