source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_detail_route $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

place_fill
check_legal
check_supplies
check_router_drc 10_finish

set antenna_count [check_antennas -report_file $reports_dir/10_antennas.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after fill" }

save_stage 10_finish
write_verilog -remove_cells $physical_cells $results_dir/10_finish.v

read_extraction 10_finish
report_clock_tree 10_finish
report_corners 10_finish
report_setup 10_finish
report_area 10_finish
