source [file join [file dirname [info script]] common.tcl]

# the patched database takes the changed nets' wiring from the spliced DEF; a database read from
# the DEF itself would list the supply pins first, and the abstract's pin order would change
read_libraries $timing_corners
read_db $results_dir/1_patch.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed [changed_nets $results_dir/changed_nets.txt]

# the NETS entries of the spliced DEF, by name
set spliced [read_lines $results_dir/2_route.def]
set first [lsearch -regexp $spliced {^NETS \d+ ;$}]
set last [lsearch -exact $spliced "END NETS"]
if {$first < 0 || $last < $first} { fail "2_route.def has no NETS section" }
set entries {}
foreach line [lrange $spliced [expr {$first + 1}] [expr {$last - 1}]] {
  regexp {^    - (\S+)} $line -> name
  if {[dict exists $changed $name]} { dict append entries $name " [string trim $line]" }
}

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} { return [list addTechVia $via] }
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return [list addVia $via] }
  fail "no via $name"
}

# DEF routing statements into a wire: points, vias and patches
set encoder [odb::dbWireEncoder]
dict for {name kind} $changed {
  if {![dict exists $entries $name]} { fail "$name is not in 2_route.def" }
  set text [string trimright [dict get $entries $name] " ;"]
  if {[set start [string first "+ ROUTED " $text]] < 0} { fail "$name has no routing in 2_route.def" }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $encoder begin [odb::dbWire_create $net]
  foreach statement [split [regsub -all { NEW } [string range $text [expr {$start + 9}] end] "\n"] \n] {
    set tokens [regsub -all {[()]} $statement " "]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} { fail "$name: no layer in '$statement'" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set tokens [lrange $tokens 1 end]
    while {[llength $tokens] > 0} {
      set token [lindex $tokens 0]
      if {[string is integer -strict $token] || $token eq "*"} {
        if {[llength $tokens] < 2} { fail "$name: cannot read '$statement'" }
        lassign $tokens next_x next_y
        if {$next_x ne "*"} { set x $next_x }
        if {$next_y ne "*"} { set y $next_y }
        $encoder addPoint $x $y
        set tokens [lrange $tokens 2 end]
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $tokens 1 4]
        set tokens [lrange $tokens 5 end]
      } elseif {[regexp {^[A-Za-z]} $token] && $x ne ""} {
        lassign [find_via $token] method via
        $encoder $method $via
        set tokens [lrange $tokens 1 end]
      } else {
        fail "$name: cannot read '$statement'"
      }
    }
  }
  $encoder end
}

# the database written out again must be the spliced DEF, line for line
write_def $reports_dir/2_route_written.def
set written [read_lines $reports_dir/2_route_written.def]
set expected [lsearch -all -inline -not -regexp $spliced {^#}]
set written [lsearch -all -inline -not -regexp $written {^#}]
if {$written ne $expected} {
  set index 0
  while {[lindex $written $index] eq [lindex $expected $index]} { incr index }
  fail "the database differs from 2_route.def at line [expr {$index + 1}]: '[lindex $written $index]'"
}
puts "eco: [dict size $changed] changed nets' wiring read into the patched database, which writes 2_route.def again"
file delete $reports_dir/2_route_written.def

add_supply_connections
check_supplies
check_legal

set faults [wiring_faults]
puts "wiring faults $faults"
if {$faults > 0} { fail "$faults wiring faults on the spliced layout" }
check_router_drc 2_route
if {[check_rule_spacing $changed] > 0} { fail "changed nets within the clock nets' spacing" }

write_db $results_dir/2_route.odb
