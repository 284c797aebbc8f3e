name,figure,value
tru,bench_cycles,8647
tru,bench_tuples_per_kcycle,1000
tru,cell_area_um2,8408.34
tru,core_area_um2,184200
tru,die_area_um2,184200
tru,excepted_endpoints,4088
tru,exceptions,14
tru,hold_slack_ns,0.002678
tru,max_delays_ns,0.714
tru,period_ns,0.714
tru,power_mw,704.739
tru,setup_slack_ns,0.001117
tru,synth_cells,39090
tru,timed_endpoints,62194
tru,wire_length_um,723252
tru_lane,bench_cycles,8647
tru_lane,bench_tuples_per_kcycle,1000
tru_lane,cell_area_um2,7059.48
tru_lane,core_area_um2,17446.3
tru_lane,die_area_um2,17815.1
tru_lane,excepted_endpoints,0
tru_lane,exceptions,2
tru_lane,hold_slack_ns,0.00549
tru_lane,period_ns,0.714
tru_lane,power_mw,84.4569
tru_lane,setup_slack_ns,0.025203
tru_lane,synth_cells,39201
tru_lane,timed_endpoints,38246
tru_lane,wire_length_um,411444
