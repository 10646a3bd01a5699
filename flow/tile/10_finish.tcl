source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_detail_route $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# fill in the threshold of the cells beside it, so that each implant stays whole
set fill_masters {}
foreach flavour [netlist_flavours] {
  foreach cell $fill_cells { lappend fill_masters ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fill_masters
global_connect
check_legal
check_supplies

# the router's own checker over the filled layout
drt::check_drc -output_file $reports_dir/10_finish_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read [set channel [open $reports_dir/10_finish_drc.rpt]]]]
close $channel
puts "drc markers $markers"
if {$markers > 0} { fail "$markers router DRC markers after fill, see $reports_dir/10_finish_drc.rpt" }

set antenna_count [check_antennas -report_file $reports_dir/10_antennas.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after fill" }

save_stage 10_finish
write_verilog -remove_cells $physical_cells $results_dir/10_finish.v

read_extraction 10_finish
report_clock_tree 10_finish
report_corners 10_finish
report_setup 10_finish
report_area 10_finish
