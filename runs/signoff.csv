name,figure,value
rob_slice,bench_slice_bist_cycles,1292
rob_slice,bench_slice_release_per_kcycle,892
rob_slice,cell_area_um2,3621.54
rob_slice,core_area_um2,11592.3
rob_slice,die_area_um2,12602.4
rob_slice,excepted_endpoints,0
rob_slice,exceptions,3
rob_slice,hold_slack_ns,0.015535
rob_slice,period_ns,1.111
rob_slice,power_mw,58.5383
rob_slice,setup_slack_ns,0.033678
rob_slice,synth_cells,23406
rob_slice,timed_endpoints,26201
rob_slice,wire_length_um,221212
rob_slice_1ghz,bench_slice_bist_cycles,1292
rob_slice_1ghz,bench_slice_release_per_kcycle,892
rob_slice_1ghz,cell_area_um2,3592.77
rob_slice_1ghz,core_area_um2,11592.3
rob_slice_1ghz,die_area_um2,12602.4
rob_slice_1ghz,excepted_endpoints,0
rob_slice_1ghz,exceptions,3
rob_slice_1ghz,hold_slack_ns,0.0137
rob_slice_1ghz,period_ns,1
rob_slice_1ghz,power_mw,65.1532
rob_slice_1ghz,setup_slack_ns,0.027293
rob_slice_1ghz,synth_cells,22383
rob_slice_1ghz,timed_endpoints,26201
rob_slice_1ghz,wire_length_um,224503
rob_slice_d128,bench_slice_bist_cycles,1292
rob_slice_d128,bench_slice_release_per_kcycle,892
rob_slice_d128,cell_area_um2,4102.35
rob_slice_d128,core_area_um2,12259.4
rob_slice_d128,die_area_um2,13297.5
rob_slice_d128,excepted_endpoints,0
rob_slice_d128,exceptions,3
rob_slice_d128,hold_slack_ns,0.014865
rob_slice_d128,period_ns,1.111
rob_slice_d128,power_mw,59.1894
rob_slice_d128,setup_slack_ns,0.027285
rob_slice_d128,synth_cells,26699
rob_slice_d128,timed_endpoints,28505
rob_slice_d128,wire_length_um,263065
rob_slice_eco,bench_slice_bist_cycles,1292
rob_slice_eco,bench_slice_release_per_kcycle,1000
rob_slice_eco,cell_area_um2,3602.63
rob_slice_eco,core_area_um2,11592.3
rob_slice_eco,die_area_um2,12602.4
rob_slice_eco,excepted_endpoints,0
rob_slice_eco,exceptions,4
rob_slice_eco,hold_slack_ns,0.015577
rob_slice_eco,period_ns,1.111
rob_slice_eco,power_mw,58.5691
rob_slice_eco,setup_slack_ns,0.033926
rob_slice_eco,synth_cells,23274
rob_slice_eco,timed_endpoints,26196
rob_slice_eco,wire_length_um,225983
rob_slice_lp,bench_slice_bist_cycles,1292
rob_slice_lp,bench_slice_release_per_kcycle,892
rob_slice_lp,cell_area_um2,3772.08
rob_slice_lp,core_area_um2,11592.3
rob_slice_lp,die_area_um2,12602.4
rob_slice_lp,excepted_endpoints,0
rob_slice_lp,exceptions,3
rob_slice_lp,hold_slack_ns,0.014344
rob_slice_lp,period_ns,1.111
rob_slice_lp,power_mw,54.9676
rob_slice_lp,setup_slack_ns,0.031686
rob_slice_lp,synth_cells,23143
rob_slice_lp,timed_endpoints,26561
rob_slice_lp,wire_length_um,236116
rob_top,bench_bist_cycles,2572
rob_top,bench_egress_per_kcycle,2000
rob_top,bench_latency_cycles,12
rob_top,cell_area_um2,3854.56
rob_top,core_area_um2,72015.8
rob_top,die_area_um2,74399.4
rob_top,excepted_endpoints,522
rob_top,exceptions,15
rob_top,hold_slack_ns,0.012328
rob_top,max_delays_ns,5.111
rob_top,period_ns,1.111
rob_top,power_mw,277.528
rob_top,setup_slack_ns,0.054045
rob_top,synth_cells,18625
rob_top,timed_endpoints,32921
rob_top,wire_length_um,238530
rob_top_1ghz,bench_bist_cycles,2572
rob_top_1ghz,bench_egress_per_kcycle,2000
rob_top_1ghz,bench_latency_cycles,12
rob_top_1ghz,cell_area_um2,3935.14
rob_top_1ghz,core_area_um2,72015.8
rob_top_1ghz,die_area_um2,74399.4
rob_top_1ghz,excepted_endpoints,522
rob_top_1ghz,exceptions,15
rob_top_1ghz,hold_slack_ns,0.006208
rob_top_1ghz,max_delays_ns,5
rob_top_1ghz,period_ns,1
rob_top_1ghz,power_mw,309.187
rob_top_1ghz,setup_slack_ns,0.007941
rob_top_1ghz,synth_cells,18652
rob_top_1ghz,timed_endpoints,32921
rob_top_1ghz,wire_length_um,241265
rob_top_d128,bench_bist_cycles,2572
rob_top_d128,bench_egress_per_kcycle,2000
rob_top_d128,bench_latency_cycles,12
rob_top_d128,cell_area_um2,3842.02
rob_top_d128,core_area_um2,74641.1
rob_top_d128,die_area_um2,77071.4
rob_top_d128,excepted_endpoints,522
rob_top_d128,exceptions,15
rob_top_d128,hold_slack_ns,0.014545
rob_top_d128,max_delays_ns,5.111
rob_top_d128,period_ns,1.111
rob_top_d128,power_mw,280.164
rob_top_d128,setup_slack_ns,0.049671
rob_top_d128,synth_cells,18590
rob_top_d128,timed_endpoints,32948
rob_top_d128,wire_length_um,243306
rob_top_eco,bench_bist_cycles,2572
rob_top_eco,bench_egress_per_kcycle,2000
rob_top_eco,bench_latency_cycles,12
rob_top_eco,cell_area_um2,3869.39
rob_top_eco,core_area_um2,72015.8
rob_top_eco,die_area_um2,74399.4
rob_top_eco,excepted_endpoints,522
rob_top_eco,exceptions,16
rob_top_eco,hold_slack_ns,0.014312
rob_top_eco,max_delays_ns,5.111
rob_top_eco,period_ns,1.111
rob_top_eco,power_mw,277.858
rob_top_eco,setup_slack_ns,0.051447
rob_top_eco,synth_cells,18564
rob_top_eco,timed_endpoints,32904
rob_top_eco,wire_length_um,242408
rob_top_lp,bench_bist_cycles,2572
rob_top_lp,bench_egress_per_kcycle,2000
rob_top_lp,bench_latency_cycles,12
rob_top_lp,cell_area_um2,3854.56
rob_top_lp,core_area_um2,72015.8
rob_top_lp,die_area_um2,74399.4
rob_top_lp,excepted_endpoints,522
rob_top_lp,exceptions,15
rob_top_lp,hold_slack_ns,0.012328
rob_top_lp,max_delays_ns,5.111
rob_top_lp,period_ns,1.111
rob_top_lp,power_mw,263.249
rob_top_lp,setup_slack_ns,0.028999
rob_top_lp,synth_cells,18625
rob_top_lp,timed_endpoints,32921
rob_top_lp,wire_length_um,238530
