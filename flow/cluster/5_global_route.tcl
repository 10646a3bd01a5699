source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 4_cts $timing_corners
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

global_route -congestion_report_file $reports_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
if {$reread_constraints} { read_constraints_again global_routing }
report_corners 5_global_route_before_repair
report_port_inputs 5_global_route_before_repair

# repair on routed estimates
# limits of slew and capacitance are left to the eco stage after routing: here repair_design
# took the routes round the tiles for long wires, buffered 2,600 nets and overflowed the
# channel's mouths
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_after_repair.rpt
check_legal
check_supplies

estimate_parasitics -global_routing
report_corners 5_global_route
report_port_inputs 5_global_route
report_setup 5_global_route
report_area 5_global_route
save_stage 5_global_route
