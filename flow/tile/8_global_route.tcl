source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_cts $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

global_route -congestion_report_file $reports_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_before_repair

# repair on routed estimates
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/8_congestion_after_repair.rpt
check_legal
check_supplies

# the kit's LEF has no antenna rules and no diode, so this only confirms that nothing is found
set antenna_count [check_antennas -report_file $reports_dir/8_antennas.rpt]
puts "antenna violations $antenna_count"
if {$antenna_count > 0} { fail "$antenna_count antenna violations on the global routes" }

estimate_parasitics -global_routing
report_clock_tree 8_global_route
report_corners 8_global_route
report_setup 8_global_route
report_area 8_global_route
save_stage 8_global_route
