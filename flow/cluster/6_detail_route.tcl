source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_global_route $timing_corners
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/6_route_drc.rpt -verbose 1
# abutted pins
# a net between two touching tile pins has no wire of its own, so it gets a stub across the
# tiles' edge inside both pins, which gives extraction a wire to annotate
set block [ord::get_db_block]
set tile_master [[lindex [tiles] 0] getMaster]
set stub_layer [[ord::get_db_tech] findLayer $edge_pin_layer]
set stub_reach [expr {round($stub_length / 2 * [$block getDbUnitsPerMicron])}]
set stubs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} { continue }
  lassign $iterms first second
  if {[[$first getInst] getMaster] ne $tile_master || [[$second getInst] getMaster] ne $tile_master} { continue }
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  if {[$first_box xMax] == [$second_box xMin]} {
    set edge [$first_box xMax]
  } elseif {[$second_box xMax] == [$first_box xMin]} {
    set edge [$second_box xMax]
  } else {
    fail "[$net getName] joins two tile pins that do not touch"
  }
  set y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $stub_layer ROUTED
  $encoder addPoint [expr {$edge - $stub_reach}] $y
  $encoder addPoint [expr {$edge + $stub_reach}] $y
  $encoder end
  incr stubs
}
puts "abutted nets: $stubs stubs"

save_stage 6_detail_route

read_extraction 6_detail_route
if {$reread_constraints} { read_constraints_again $results_dir/6_detail_route.spef }
report_corners 6_detail_route
report_port_inputs 6_detail_route
report_setup 6_detail_route
