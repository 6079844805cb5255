name,figure,value
pnt,bench_cycles_per_block,512
pnt,bench_latency_cycles,262
pnt,cell_area_um2,8041.26
pnt,core_area_um2,36218.1
pnt,die_area_um2,37895.8
pnt,die_aspect,1.29981
pnt,excepted_endpoints,3912
pnt,exceptions,47
pnt,hold_slack_ns,0.013394
pnt,max_delays_ns,1.54118
pnt,period_ns,0.94118
pnt,power_mw,77.176
pnt,setup_slack_ns,0.03109
pnt,synth_cells,46906
pnt,timed_endpoints,45722
pnt,wire_length_um,307166
