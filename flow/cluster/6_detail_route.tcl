source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_global_route $timing_corners
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/6_route_drc.rpt -verbose 1
save_stage 6_detail_route

read_extraction 6_detail_route
report_corners 6_detail_route
report_setup 6_detail_route
