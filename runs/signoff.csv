name,figure,value
tru,bench_cycles,8647
tru,bench_tuples_per_kcycle,1000
tru,cell_area_um2,8318.78
tru,core_area_um2,184200
tru,die_area_um2,184200
tru,excepted_endpoints,4064
tru,exceptions,14
tru,hold_slack_ns,0.001511
tru,max_delays_ns,0.714
tru,period_ns,0.714
tru,power_mw,1579.74
tru,setup_slack_ns,0.003267
tru,synth_cells,38885
tru,timed_endpoints,62170
tru,wire_length_um,722395
tru_lane,bench_cycles,8647
tru_lane,bench_tuples_per_kcycle,1000
tru_lane,cell_area_um2,7045.16
tru_lane,core_area_um2,17446.3
tru_lane,die_area_um2,17815.1
tru_lane,excepted_endpoints,0
tru_lane,exceptions,2
tru_lane,hold_slack_ns,0.001981
tru_lane,period_ns,0.714
tru_lane,power_mw,84.5571
tru_lane,setup_slack_ns,0.020914
tru_lane,synth_cells,39096
tru_lane,timed_endpoints,38170
tru_lane,wire_length_um,417239
