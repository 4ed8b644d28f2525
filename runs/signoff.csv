name,figure,value
dcn_slice,bench_cycles,6048
dcn_slice,bench_taps_per_kcycle,1000
dcn_slice,bench_virus_end_ns,7200
dcn_slice,bench_virus_start_ns,1072
dcn_slice,cell_area_um2,5634.43
dcn_slice,core_area_um2,16378.6
dcn_slice,die_area_um2,16936.1
dcn_slice,excepted_endpoints,8
dcn_slice,exceptions,6
dcn_slice,hold_slack_ns,0.005208
dcn_slice,period_ns,1
dcn_slice,power_mw,41.7793
dcn_slice,setup_slack_ns,0.017625
dcn_slice,synth_cells,37117
dcn_slice,timed_endpoints,13038
dcn_slice,wire_length_um,207750
dcn_top,bench_cycles,6048
dcn_top,bench_taps_per_kcycle,1000
dcn_top,bench_virus_end_ns,7200
dcn_top,bench_virus_start_ns,1072
dcn_top,cell_area_um2,2502.32
dcn_top,core_area_um2,88030.8
dcn_top,die_area_um2,89375
dcn_top,excepted_endpoints,50
dcn_top,exceptions,8
dcn_top,hold_slack_ns,0.005485
dcn_top,max_delays_ns,1
dcn_top,period_ns,1
dcn_top,power_mw,197.88
dcn_top,setup_slack_ns,0.010564
dcn_top,synth_cells,10636
dcn_top,timed_endpoints,13283
dcn_top,wire_length_um,307606
