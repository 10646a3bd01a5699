source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_detail_route $timing_corners
set_propagated_clock [all_clocks]

# fill in the threshold of the cells beside it, so that each implant stays whole
set fill_masters {}
foreach flavour [netlist_flavours] {
  foreach cell $fill_cells { lappend fill_masters ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fill_masters
global_connect
check_legal
check_supplies

drt::check_drc -output_file $reports_dir/7_finish_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read [set channel [open $reports_dir/7_finish_drc.rpt]]]]
close $channel
puts "drc markers $markers"
if {$markers > 0} { fail "$markers router DRC markers after fill, see $reports_dir/7_finish_drc.rpt" }

save_stage 7_finish
write_verilog -remove_cells $physical_cells $results_dir/7_finish.v

read_extraction 7_finish
report_corners 7_finish
report_setup 7_finish
report_area 7_finish
