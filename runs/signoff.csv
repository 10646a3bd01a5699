name,figure,value
cst_cluster,bench_step_cycles,180
cst_cluster,cell_area_um2,2386.31
cst_cluster,core_area_um2,113872
cst_cluster,die_area_um2,113872
cst_cluster,excepted_endpoints,310
cst_cluster,exceptions,10
cst_cluster,hold_slack_ns,0.011395
cst_cluster,max_delays_ns,11.111
cst_cluster,period_ns,1.111
cst_cluster,power_mw,124.897
cst_cluster,setup_slack_ns,0.019123
cst_cluster,synth_cells,9133
cst_cluster,timed_endpoints,22532
cst_cluster,wire_length_um,130162
cst_tile,bench_frame_hop_cycles,2
cst_tile,bench_line_latency_cycles,72
cst_tile,cell_area_um2,4156.29
cst_tile,core_area_um2,6528.11
cst_tile,die_area_um2,6528.11
cst_tile,excepted_endpoints,0
cst_tile,exceptions,1
cst_tile,hold_slack_ns,0.009722
cst_tile,outline_aspect,2.00758
cst_tile,period_ns,1.111
cst_tile,power_mw,7.40719
cst_tile,setup_slack_ns,0.036139
cst_tile,synth_cells,24602
cst_tile,timed_endpoints,20236
cst_tile,wire_length_um,179297
