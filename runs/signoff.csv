name,figure,value
siquijor_ifs,bench_measure_end_ns,5744.8
siquijor_ifs,bench_measure_start_ns,839.2
siquijor_ifs,bench_pass_cycles,178.45
siquijor_ifs,bench_pass_cycles_single,177.22
siquijor_ifs,cell_area_um2,7340.08
siquijor_ifs,core_area_um2,18369.8
siquijor_ifs,die_area_um2,18972
siquijor_ifs,excepted_endpoints,1006
siquijor_ifs,exceptions,12
siquijor_ifs,hold_slack_ns,0.008026
siquijor_ifs,max_delays_ns,5.833
siquijor_ifs,period_ns,0.833
siquijor_ifs,power_mw,78.2475
siquijor_ifs,setup_slack_ns,0.005257
siquijor_ifs,synth_cells,46291
siquijor_ifs,timed_endpoints,26346
siquijor_ifs,wire_length_um,228262
