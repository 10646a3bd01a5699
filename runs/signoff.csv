name,figure,value
cst_cluster,bench_step_cycles,180
cst_cluster,cell_area_um2,2355.03
cst_cluster,core_area_um2,113872
cst_cluster,die_area_um2,113872
cst_cluster,excepted_endpoints,310
cst_cluster,exceptions,10
cst_cluster,hold_slack_ns,0.0127
cst_cluster,max_delays_ns,11.111
cst_cluster,period_ns,1.111
cst_cluster,power_mw,125.724
cst_cluster,setup_slack_ns,0.121585
cst_cluster,synth_cells,9133
cst_cluster,timed_endpoints,22532
cst_cluster,wire_length_um,129954
cst_cluster_1ghz,bench_step_cycles,180
cst_cluster_1ghz,cell_area_um2,2315.86
cst_cluster_1ghz,core_area_um2,113872
cst_cluster_1ghz,die_area_um2,113872
cst_cluster_1ghz,excepted_endpoints,302
cst_cluster_1ghz,exceptions,10
cst_cluster_1ghz,hold_slack_ns,0.008497
cst_cluster_1ghz,max_delays_ns,11
cst_cluster_1ghz,period_ns,1
cst_cluster_1ghz,power_mw,127.57
cst_cluster_1ghz,setup_slack_ns,0.051636
cst_cluster_1ghz,step_time_ns,180
cst_cluster_1ghz,synth_cells,9480
cst_cluster_1ghz,timed_endpoints,22528
cst_cluster_1ghz,wire_length_um,131841
cst_cluster_eco1,bench_step_cycles,180
cst_cluster_eco1,cell_area_um2,2355.03
cst_cluster_eco1,core_area_um2,113872
cst_cluster_eco1,die_area_um2,113872
cst_cluster_eco1,excepted_endpoints,310
cst_cluster_eco1,exceptions,10
cst_cluster_eco1,hold_slack_ns,0.0127
cst_cluster_eco1,max_delays_ns,11.111
cst_cluster_eco1,period_ns,1.111
cst_cluster_eco1,power_mw,125.683
cst_cluster_eco1,setup_slack_ns,0.121585
cst_cluster_eco1,synth_cells,9133
cst_cluster_eco1,timed_endpoints,22532
cst_cluster_eco1,wire_length_um,129954
cst_cluster_eco2,bench_step_cycles,180
cst_cluster_eco2,cell_area_um2,2468.57
cst_cluster_eco2,core_area_um2,113872
cst_cluster_eco2,die_area_um2,113872
cst_cluster_eco2,excepted_endpoints,310
cst_cluster_eco2,exceptions,10
cst_cluster_eco2,hold_slack_ns,0.006869
cst_cluster_eco2,max_delays_ns,11.111
cst_cluster_eco2,period_ns,1.111
cst_cluster_eco2,power_mw,123.864
cst_cluster_eco2,setup_slack_ns,0.106574
cst_cluster_eco2,synth_cells,9139
cst_cluster_eco2,timed_endpoints,22616
cst_cluster_eco2,wire_length_um,132167
cst_cluster_r15,bench_step_cycles,180
cst_cluster_r15,cell_area_um2,2490.21
cst_cluster_r15,core_area_um2,113872
cst_cluster_r15,die_area_um2,113872
cst_cluster_r15,excepted_endpoints,302
cst_cluster_r15,exceptions,10
cst_cluster_r15,hold_slack_ns,0.009112
cst_cluster_r15,max_delays_ns,11.111
cst_cluster_r15,period_ns,1.111
cst_cluster_r15,power_mw,113.195
cst_cluster_r15,setup_slack_ns,0.120677
cst_cluster_r15,synth_cells,9137
cst_cluster_r15,timed_endpoints,22612
cst_cluster_r15,wire_length_um,131681
cst_cluster_spare,bench_step_cycles,180
cst_cluster_spare,cell_area_um2,2468.57
cst_cluster_spare,core_area_um2,113872
cst_cluster_spare,die_area_um2,113872
cst_cluster_spare,excepted_endpoints,310
cst_cluster_spare,exceptions,10
cst_cluster_spare,hold_slack_ns,0.006869
cst_cluster_spare,max_delays_ns,11.111
cst_cluster_spare,period_ns,1.111
cst_cluster_spare,power_mw,123.867
cst_cluster_spare,setup_slack_ns,0.106574
cst_cluster_spare,synth_cells,9133
cst_cluster_spare,timed_endpoints,22616
cst_cluster_spare,wire_length_um,132168
cst_tile,bench_frame_hop_cycles,2
cst_tile,bench_line_latency_cycles,72
cst_tile,cell_area_um2,4156.34
cst_tile,core_area_um2,6528.11
cst_tile,die_area_um2,6528.11
cst_tile,excepted_endpoints,0
cst_tile,exceptions,1
cst_tile,hold_slack_ns,0.008588
cst_tile,outline_aspect,2.00758
cst_tile,period_ns,1.111
cst_tile,power_mw,7.4662
cst_tile,setup_slack_ns,0.02422
cst_tile,synth_cells,24602
cst_tile,timed_endpoints,20236
cst_tile,wire_length_um,180037
cst_tile_1ghz,bench_frame_hop_cycles,2
cst_tile_1ghz,bench_line_latency_cycles,72
cst_tile_1ghz,cell_area_um2,3976.77
cst_tile_1ghz,core_area_um2,6528.11
cst_tile_1ghz,die_area_um2,6528.11
cst_tile_1ghz,excepted_endpoints,0
cst_tile_1ghz,exceptions,1
cst_tile_1ghz,hold_slack_ns,0.004157
cst_tile_1ghz,outline_aspect,2.00758
cst_tile_1ghz,period_ns,1
cst_tile_1ghz,power_mw,7.54008
cst_tile_1ghz,setup_slack_ns,0.036438
cst_tile_1ghz,synth_cells,23817
cst_tile_1ghz,timed_endpoints,19128
cst_tile_1ghz,wire_length_um,178153
cst_tile_eco1,bench_frame_hop_cycles,2
cst_tile_eco1,bench_line_latency_cycles,72
cst_tile_eco1,cell_area_um2,4156.71
cst_tile_eco1,core_area_um2,6528.11
cst_tile_eco1,die_area_um2,6528.11
cst_tile_eco1,excepted_endpoints,0
cst_tile_eco1,exceptions,1
cst_tile_eco1,hold_slack_ns,0.008588
cst_tile_eco1,outline_aspect,2.00758
cst_tile_eco1,period_ns,1.111
cst_tile_eco1,power_mw,7.46748
cst_tile_eco1,setup_slack_ns,0.027068
cst_tile_eco1,synth_cells,24663
cst_tile_eco1,timed_endpoints,20236
cst_tile_eco1,wire_length_um,180348
cst_tile_eco2,bench_frame_hop_cycles,2
cst_tile_eco2,bench_line_latency_cycles,72
cst_tile_eco2,cell_area_um2,4212.57
cst_tile_eco2,core_area_um2,6528.11
cst_tile_eco2,die_area_um2,6528.11
cst_tile_eco2,excepted_endpoints,0
cst_tile_eco2,exceptions,1
cst_tile_eco2,hold_slack_ns,0.010029
cst_tile_eco2,outline_aspect,2.00758
cst_tile_eco2,period_ns,1.111
cst_tile_eco2,power_mw,7.34343
cst_tile_eco2,setup_slack_ns,0.042469
cst_tile_eco2,synth_cells,24917
cst_tile_eco2,timed_endpoints,20300
cst_tile_eco2,wire_length_um,177289
cst_tile_r15,bench_frame_hop_cycles,2
cst_tile_r15,bench_line_latency_cycles,72
cst_tile_r15,cell_area_um2,4131.01
cst_tile_r15,core_area_um2,6528.11
cst_tile_r15,die_area_um2,6528.11
cst_tile_r15,excepted_endpoints,0
cst_tile_r15,exceptions,1
cst_tile_r15,hold_slack_ns,0.008241
cst_tile_r15,outline_aspect,2.00758
cst_tile_r15,period_ns,1.111
cst_tile_r15,power_mw,6.67875
cst_tile_r15,setup_slack_ns,0.050228
cst_tile_r15,synth_cells,24206
cst_tile_r15,timed_endpoints,19192
cst_tile_r15,wire_length_um,184583
cst_tile_spare,bench_frame_hop_cycles,2
cst_tile_spare,bench_line_latency_cycles,72
cst_tile_spare,cell_area_um2,4212.57
cst_tile_spare,core_area_um2,6528.11
cst_tile_spare,die_area_um2,6528.11
cst_tile_spare,excepted_endpoints,0
cst_tile_spare,exceptions,1
cst_tile_spare,hold_slack_ns,0.010029
cst_tile_spare,outline_aspect,2.00758
cst_tile_spare,period_ns,1.111
cst_tile_spare,power_mw,7.34241
cst_tile_spare,setup_slack_ns,0.042469
cst_tile_spare,synth_cells,24663
cst_tile_spare,timed_endpoints,20300
cst_tile_spare,wire_length_um,177240
