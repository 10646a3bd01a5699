source [file join [file dirname [info script]] common.tcl]

load_stage 6_place $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# port branch
# the registers behind the west and east pins hang from one buffer, so that the
# tree balances them as one branch against the rest and abutted tiles meet near the mean
set port_clock_pins {}
set x_sum 0
set y_sum 0
foreach group_name $port_groups {
  foreach inst [[$block findGroup $group_name] getInsts] {
    if {![[$inst getMaster] isSequential]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} { continue }
      lappend port_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
  }
}
set port_count [llength $port_clock_pins]
set branch_location [list [expr {double($x_sum) / $port_count / $dbu}] [expr {double($y_sum) / $port_count / $dbu}]]
insert_buffer -buffer_cell $port_branch_buffer -load_pins $port_clock_pins \
  -buffer_name clock_ports -net_name clock_ports -location $branch_location
puts "port branch: $port_count registers at [format {%.1f %.1f} {*}$branch_location]"

# clock tree over registers, the port branch and the coefficient store's gate
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_max_diameter $clock_leaf_diameter -sink_clustering_size $clock_leaf_size {*}$clock_tree_options
report_cts -out_file $reports_dir/7_cts.cts.rpt
detailed_placement
check_legal

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_before_repair
report_corners 7_cts_before_repair

repair_timing -setup -setup_margin $setup_margin

# hold on the west and east inputs
# every edge input may arrive 50 ps before the mean clock, so each needs about 80 ps
# of delay at FF; the platform bars the delay cells, which do that in a third of the buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_legal
check_supplies

estimate_parasitics -placement
report_clock_tree 7_cts
report_corners 7_cts
report_setup 7_cts
report_area 7_cts
save_stage 7_cts
