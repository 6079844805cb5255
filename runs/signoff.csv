name,figure,value
pnt,bench_cycles_per_block,512
pnt,bench_latency_cycles,262
pnt,cell_area_um2,7303.17
pnt,core_area_um2,35146.3
pnt,die_area_um2,36799.3
pnt,die_aspect,1.29974
pnt,excepted_endpoints,3912
pnt,exceptions,47
pnt,hold_slack_ns,0.00357
pnt,max_delays_ns,1.54118
pnt,period_ns,0.94118
pnt,power_mw,44.556
pnt,setup_slack_ns,0.025528
pnt,synth_cells,40172
pnt,timed_endpoints,46006
pnt,wire_length_um,282739
