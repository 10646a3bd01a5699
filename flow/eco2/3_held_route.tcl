source [file join [file dirname [info script]] common.tcl]

# a scratch session from the changed DEF, whose routing is then spliced into that DEF
set patch_dir $::env(PATCH_DIR)
read_libraries $timing_corners
read_def $patch_dir/1_change.def
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set changed [changed_nets $patch_dir/changed_nets.txt]

dict for {name kind} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "changed net $name is not in the changed layout" }
  if {[$net getSigType] ne "SIGNAL"} { fail "changed net $name is a [$net getSigType] net" }
}

# held nets
# every net that the change did not touch turns special, with its wires as special wiring, so
# that the router neither moves nor rips it; the changed nets keep their released wires, which
# the router trims and extends; the clock nets keep their wires too, because as special wiring
# they lose the wider spacing of their rule, and the splice proves them untouched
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
        odb::dbSBox_create $swire [via_of $shape] $x $y NONE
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

# the changed nets keep to the change's layers by their own setting, since a top layer for the
# router below the level's own routes anew every net with wire above it, the clock nets kept as
# wires too; a changed net's released wire above those layers stays, and the read-back proves it
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
set_net_routing -layers $eco_bottom_layer-$eco_top_layer [dict keys $changed]
set_global_routing_layer_adjustment $eco_bottom_layer-$eco_top_layer $routing_adjustment
global_route -congestion_report_file $reports_dir/3_held_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/3_held_route_left.rpt -verbose 1

set unrouted {}
dict for {name kind} $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { fail "[llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]" }
check_router_drc 3_held_route

write_def $results_dir/3_held_route.def
