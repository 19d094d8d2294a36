name,figure,value
siquijor_ifs,bench_measure_end_ns,5744.8
siquijor_ifs,bench_measure_start_ns,840.1
siquijor_ifs,bench_pass_cycles,184
siquijor_ifs,bench_pass_cycles_single,184
siquijor_ifs,cell_area_um2,7376.21
siquijor_ifs,core_area_um2,18321.8
siquijor_ifs,die_area_um2,18923.7
siquijor_ifs,excepted_endpoints,1006
siquijor_ifs,exceptions,12
siquijor_ifs,hold_slack_ns,0.00363
siquijor_ifs,max_delays_ns,5.833
siquijor_ifs,period_ns,0.833
siquijor_ifs,power_mw,53.8927
siquijor_ifs,setup_slack_ns,0.01059
siquijor_ifs,synth_cells,46428
siquijor_ifs,timed_endpoints,26368
siquijor_ifs,wire_length_um,228705
siquijor_ifs-eco1,bench_measure_end_ns,5744.8
siquijor_ifs-eco1,bench_measure_start_ns,840.1
siquijor_ifs-eco1,bench_pass_cycles,184
siquijor_ifs-eco1,bench_pass_cycles_single,184
siquijor_ifs-eco1,cell_area_um2,7360.82
siquijor_ifs-eco1,core_area_um2,18321.8
siquijor_ifs-eco1,die_area_um2,18923.7
siquijor_ifs-eco1,excepted_endpoints,1006
siquijor_ifs-eco1,exceptions,12
siquijor_ifs-eco1,hold_slack_ns,0.00721
siquijor_ifs-eco1,max_delays_ns,5.833
siquijor_ifs-eco1,period_ns,0.833
siquijor_ifs-eco1,power_mw,78.1168
siquijor_ifs-eco1,setup_slack_ns,0.009512
siquijor_ifs-eco1,synth_cells,46085
siquijor_ifs-eco1,timed_endpoints,26346
siquijor_ifs-eco1,wire_length_um,229496
