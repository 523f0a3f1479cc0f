name,figure,value
crimper_sfc,bench_cell_latency,8
crimper_sfc,bench_combine_cells,6728
crimper_sfc,bench_combine_cycles,13463
crimper_sfc,bench_multipliers,6
crimper_sfc,cell_area_um2,876370
crimper_sfc,combine_throughput_ratio,1.00052
crimper_sfc,core_area_um2,5.44355e+06
crimper_sfc,die_area_um2,5.55764e+06
crimper_sfc,excepted_endpoints,0
crimper_sfc,exceptions,3
crimper_sfc,hold_slack_ns,0.068945
crimper_sfc,period_ns,11.428
crimper_sfc,power_mw,28.9751
crimper_sfc,setup_slack_ns,0.759012
crimper_sfc,synth_cells,49476
crimper_sfc,timed_endpoints,23731
crimper_sfc,wire_length_um,3.67419e+06
