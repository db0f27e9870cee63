name,figure,value
rob_slice,bench_cycles,27665
rob_slice,bench_release_beat_pct,100
rob_slice,bench_release_gbps,248.76
rob_slice,cell_area_um2,5187.18
rob_slice,core_area_um2,10763
rob_slice,die_area_um2,11314.8
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.001116
rob_slice,period_ns,0.8889
rob_slice,power_mw,53.8904
rob_slice,setup_slack_ns,0.023829
rob_slice,synth_cells,40404
rob_slice,timed_endpoints,21236
rob_slice,wire_length_um,292876
rob_top,bench_cycles,27665
rob_top,bench_release_beat_pct,100
rob_top,bench_release_gbps,248.76
rob_top,cell_area_um2,11615.8
rob_top,core_area_um2,171850
rob_top,die_area_um2,174344
rob_top,die_aspect_ratio,4.99422
rob_top,excepted_endpoints,170
rob_top,exceptions,9
rob_top,hold_slack_ns,0.009313
rob_top,max_delays_ns,5.8889
rob_top,period_ns,0.8889
rob_top,power_mw,471.882
rob_top,setup_slack_ns,0.012207
rob_top,synth_cells,45370
rob_top,timed_endpoints,51137
rob_top,wire_length_um,1.92472e+06
