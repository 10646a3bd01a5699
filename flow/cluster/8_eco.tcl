source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_finish $timing_corners
set_propagated_clock [all_clocks]
read_spef $results_dir/7_finish.spef
if {$reread_constraints} { read_constraints_again $results_dir/7_finish.spef }
set block [ord::get_db_block]

# what is left on the extracted layout
set timing_misses {}
foreach corner [dict keys $timing_corners] {
  if {[worst_slack max $corner] < 0} { lappend timing_misses "setup $corner" }
  if {[worst_slack min $corner] < $eco_hold_margin} { lappend timing_misses "hold $corner" }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_corners 8_eco_before
puts "eco: [llength $timing_misses] timing misses ($timing_misses), $limit_misses limit misses"

if {[llength $timing_misses] + $limit_misses == 0} {
  puts "eco: nothing to repair"
} else {
  remove_fillers
  global_route -start_incremental

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$limit_misses > 0} { repair_design }
  if {[llength $timing_misses] > 0} {
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    set_dont_use $hold_cells
  }
    detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -output_drc $reports_dir/8_eco_route_drc.rpt -verbose 1
  place_fill
  check_legal
  check_supplies
  check_router_drc 8_eco
}

save_stage 8_eco
write_verilog -remove_cells $physical_cells $results_dir/8_eco.v

read_extraction 8_eco
if {$reread_constraints} { read_constraints_again $results_dir/8_eco.spef }
report_corners 8_eco
report_port_inputs 8_eco
report_setup 8_eco
report_area 8_eco
