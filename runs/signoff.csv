name,figure,value
rob_slice,bench_cycles,27665
rob_slice,bench_release_beat_pct,100
rob_slice,bench_release_gbps,248.76
rob_slice,cell_area_um2,5168.27
rob_slice,core_area_um2,10763
rob_slice,die_area_um2,11314.8
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,-0.009306
rob_slice,period_ns,0.8889
rob_slice,power_mw,54.0441
rob_slice,setup_slack_ns,-0.018758
rob_slice,synth_cells,40404
rob_slice,timed_endpoints,21236
rob_slice,wire_length_um,309069
