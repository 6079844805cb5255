name,figure,value
pnt,bench_cycles_per_block,512
pnt,bench_latency_cycles,262
pnt,cell_area_um2,7555.74
pnt,core_area_um2,35146.3
pnt,die_area_um2,36799.3
pnt,die_aspect,1.29974
pnt,excepted_endpoints,3920
pnt,exceptions,47
pnt,hold_slack_ns,0.001794
pnt,max_delays_ns,1.54118
pnt,period_ns,0.94118
pnt,power_mw,44.7145
pnt,setup_slack_ns,0.058503
pnt,synth_cells,41486
pnt,timed_endpoints,46594
pnt,wire_length_um,290240
pnt_compact,bench_cycles_per_block,512
pnt_compact,bench_latency_cycles,262
pnt_compact,cell_area_um2,7413.62
pnt_compact,core_area_um2,28490.7
pnt_compact,die_area_um2,29980.9
pnt_compact,die_aspect,1.29932
pnt_compact,excepted_endpoints,3920
pnt_compact,exceptions,47
pnt_compact,hold_slack_ns,0.000884
pnt_compact,max_delays_ns,1.54118
pnt_compact,period_ns,0.94118
pnt_compact,power_mw,44.605
pnt_compact,setup_slack_ns,0.018218
pnt_compact,synth_cells,39799
pnt_compact,timed_endpoints,46594
pnt_compact,wire_length_um,313496
pnt_compact_eco,bench_cycles_per_block,512
pnt_compact_eco,bench_latency_cycles,262
pnt_compact_eco,cell_area_um2,7460.67
pnt_compact_eco,core_area_um2,28490.7
pnt_compact_eco,die_area_um2,29980.9
pnt_compact_eco,die_aspect,1.29932
pnt_compact_eco,excepted_endpoints,3936
pnt_compact_eco,exceptions,47
pnt_compact_eco,hold_slack_ns,0.000257
pnt_compact_eco,max_delays_ns,1.54118
pnt_compact_eco,period_ns,0.94118
pnt_compact_eco,power_mw,44.5834
pnt_compact_eco,setup_slack_ns,0.013846
pnt_compact_eco,synth_cells,39984
pnt_compact_eco,timed_endpoints,46786
pnt_compact_eco,wire_length_um,318026
pnt_eco,bench_cycles_per_block,512
pnt_eco,bench_latency_cycles,262
pnt_eco,cell_area_um2,7601.28
pnt_eco,core_area_um2,35146.3
pnt_eco,die_area_um2,36799.3
pnt_eco,die_aspect,1.29974
pnt_eco,excepted_endpoints,3936
pnt_eco,exceptions,47
pnt_eco,hold_slack_ns,0.001513
pnt_eco,max_delays_ns,1.54118
pnt_eco,period_ns,0.94118
pnt_eco,power_mw,44.6847
pnt_eco,setup_slack_ns,0.058604
pnt_eco,synth_cells,40862
pnt_eco,timed_endpoints,46786
pnt_eco,wire_length_um,294801
pnt_fast,bench_cycles_per_block,512
pnt_fast,bench_latency_cycles,262
pnt_fast,cell_area_um2,7555.74
pnt_fast,core_area_um2,35146.3
pnt_fast,die_area_um2,36799.3
pnt_fast,die_aspect,1.29974
pnt_fast,excepted_endpoints,3920
pnt_fast,exceptions,47
pnt_fast,hold_slack_ns,0.001794
pnt_fast,max_delays_ns,2.94328
pnt_fast,period_ns,0.8421
pnt_fast,power_mw,49.7474
pnt_fast,setup_slack_ns,0.016899
pnt_fast,synth_cells,41486
pnt_fast,timed_endpoints,46594
pnt_fast,wire_length_um,290240
pnt_fast_eco,bench_cycles_per_block,512
pnt_fast_eco,bench_latency_cycles,262
pnt_fast_eco,cell_area_um2,7601.28
pnt_fast_eco,core_area_um2,35146.3
pnt_fast_eco,die_area_um2,36799.3
pnt_fast_eco,die_aspect,1.29974
pnt_fast_eco,excepted_endpoints,3936
pnt_fast_eco,exceptions,47
pnt_fast_eco,hold_slack_ns,0.001513
pnt_fast_eco,max_delays_ns,2.94328
pnt_fast_eco,period_ns,0.8421
pnt_fast_eco,power_mw,49.7133
pnt_fast_eco,setup_slack_ns,0.012899
pnt_fast_eco,synth_cells,40862
pnt_fast_eco,timed_endpoints,46786
pnt_fast_eco,wire_length_um,294801
