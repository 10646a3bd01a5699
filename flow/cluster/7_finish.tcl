source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_detail_route $timing_corners
set_propagated_clock [all_clocks]

place_fill
check_legal
check_supplies
check_router_drc 7_finish

save_stage 7_finish
write_verilog -remove_cells $physical_cells $results_dir/7_finish.v

read_extraction 7_finish
if {$reread_constraints} { read_constraints_again $results_dir/7_finish.spef }
report_corners 7_finish
report_port_inputs 7_finish
report_setup 7_finish
report_area 7_finish
