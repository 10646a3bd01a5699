source [file join [file dirname [info script]] common.tcl]

# the changed database takes the changed nets' wiring from the spliced DEF; a database read from
# the DEF itself would list the supply pins first, and the abstract's pin order would change
read_libraries $timing_corners
read_db $results_dir/1_change.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set changed [changed_nets $results_dir/changed_nets.txt]

set spliced [def_routing $results_dir/4_route.def [dict keys $changed]]
dict for {name statements} $spliced {
  if {[llength $statements] == 0} { fail "$name has no routing in 4_route.def" }
  encode_wire [$block findNet $name] $statements
}

# the database written out again must be the spliced DEF, line for line
write_def $reports_dir/4_route_written.def
set expected [lsearch -all -inline -not -regexp [read_lines $results_dir/4_route.def] {^#}]
set written [lsearch -all -inline -not -regexp [read_lines $reports_dir/4_route_written.def] {^#}]
if {$written ne $expected} {
  set index 0
  while {[lindex $written $index] eq [lindex $expected $index]} { incr index }
  fail "the database differs from 4_route.def at line [expr {$index + 1}]: '[lindex $written $index]'"
}
file delete $reports_dir/4_route_written.def
puts "eco: [dict size $changed] changed nets' wiring read into the changed database, which writes 4_route.def again"

# a changed net keeps its released shapes above the change's layers, statement for statement
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set released_names [lmap {name kind} $changed { if {$kind eq "new"} continue; set name }]
set released [def_routing $release_dir/$release_stage.def $released_names]
set moved {}
foreach name $released_names {
  set before [lsort [lindex [split_statements [dict get $released $name] $top_level] 1]]
  set after [lsort [lindex [split_statements [dict get $spliced $name] $top_level] 1]]
  if {$before ne $after} { lappend moved $name }
}
dict for {name kind} $changed {
  if {$kind eq "new" && [llength [lindex [split_statements [dict get $spliced $name] $top_level] 1]] > 0} { lappend moved $name }
}
puts "eco: [llength $moved] changed nets with shapes above $eco_top_layer other than released"
if {[llength $moved] > 0} { fail "changed nets whose shapes above $eco_top_layer differ from release: $moved" }

add_supply_connections
check_supplies
check_legal

set faults [wiring_faults]
puts "wiring faults $faults"
if {$faults > 0} { fail "$faults wiring faults on the spliced layout" }
check_router_drc 4_route
if {[check_rule_spacing $changed] > 0} { fail "changed nets within the clock nets' spacing" }

write_db $results_dir/4_route.odb
