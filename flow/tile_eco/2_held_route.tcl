source [file join [file dirname [info script]] common.tcl]

# a session of its own from the patched DEF, whose routing is then spliced into that DEF
set patch_dir $::env(PATCH_DIR)
read_libraries $timing_corners
read_def $patch_dir/1_patch.def
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set changed [changed_nets $patch_dir/changed_nets.txt]

dict for {name kind} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "changed net $name is not in the patched layout" }
  if {[$net getSigType] ne "SIGNAL"} { fail "changed net $name is a [$net getSigType] net" }
}

# held nets
# every net that the patch did not touch turns special, with its wires as special wiring, so
# that the router neither moves nor rips it; the changed nets keep their released wires, which
# the router trims and extends, since rerouted whole they moved port arcs of the views by 3 ps;
# the clock trunks keep their wires too, because as special wiring they lose the wider spacing
# of their rule, and the splice proves them untouched
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set ruled {}
set held_shapes 0
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} { incr kept }
    continue
  }
  if {[$net isSpecial]} { continue }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [$net getName]
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $held_shapes shapes, [llength $ruled] under a non-default rule kept as wires,\
  [dict size $changed] to route, $kept of them with their released wires"

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -congestion_report_file $reports_dir/2_held_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/2_held_route_left.rpt -verbose 1

set unrouted {}
dict for {name kind} $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { fail "[llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]" }
check_router_drc 2_held_route

write_def $results_dir/2_held_route.def
