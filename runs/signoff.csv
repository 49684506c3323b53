name,figure,value
rob_slice,bench_slice_bist_cycles,1292
rob_slice,bench_slice_release_per_kcycle,1000
rob_slice,cell_area_um2,3733.88
rob_slice,core_area_um2,11592.3
rob_slice,die_area_um2,12602.4
rob_slice,excepted_endpoints,0
rob_slice,exceptions,4
rob_slice,hold_slack_ns,0.014001
rob_slice,period_ns,1.111
rob_slice,power_mw,26.4536
rob_slice,setup_slack_ns,0.052157
rob_slice,synth_cells,23029
rob_slice,timed_endpoints,26109
rob_slice,wire_length_um,222249
