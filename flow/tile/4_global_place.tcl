source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
check_constrained */SI

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# placed inside the core and its guide
set block [ord::get_db_block]
set core [$block getCoreArea]
set stray {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} { fail "[llength $stray] cells are unplaced or outside the core, first [lrange $stray 0 4]" }

global_connect
check_supplies
report_setup 4_global_place
report_area 4_global_place
save_stage 4_global_place
