source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
check_constrained */SI

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# placed inside the core and its guide
# global placement leaves some cells up to 2 nm over the core's edge, which legalization takes back
set block [ord::get_db_block]
set core [$block getCoreArea]
set overhang 10
set stray {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] - $overhang || [$box xMax] > [$core xMax] + $overhang ||
      [$box yMin] < [$core yMin] - $overhang || [$box yMax] > [$core yMax] + $overhang} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} { fail "[llength $stray] cells are unplaced or outside the core, first [lrange $stray 0 4]" }

global_connect
check_supplies
report_setup 4_global_place
report_area 4_global_place
save_stage 4_global_place
