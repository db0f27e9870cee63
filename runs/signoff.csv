name,figure,value
rob_slice,bench_cycles,27669
rob_slice,bench_release_beat_pct,100
rob_slice,bench_release_gbps,248.69
rob_slice,cell_area_um2,5358.19
rob_slice,core_area_um2,10771.9
rob_slice,die_area_um2,11294.3
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.011233
rob_slice,period_ns,0.8889
rob_slice,power_mw,53.861
rob_slice,setup_slack_ns,0.009886
rob_slice,synth_cells,40404
rob_slice,timed_endpoints,21236
rob_slice,wire_length_um,305236
