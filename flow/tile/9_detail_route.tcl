source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_global_route $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/9_route_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $reports_dir/9_antennas.rpt]
puts "antenna violations $antenna_count"
if {$antenna_count > 0} { fail "$antenna_count antenna violations after detailed routing" }
save_stage 9_detail_route

read_extraction 9_detail_route
report_clock_tree 9_detail_route
report_corners 9_detail_route
report_setup 9_detail_route
