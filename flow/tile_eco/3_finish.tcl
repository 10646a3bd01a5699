source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 2_route $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]
source $::env(ECO_CONE)

# fill where the patch made room, with the release's fill cells
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set masters {}
foreach flavour [netlist_flavours] {
  foreach cell $fill_cells { lappend masters ${cell}_ASAP7_75t_$flavour }
}
filler_placement -prefix $fill_prefix $masters
add_supply_connections

set freed {}
foreach line [read_lines $results_dir/patch_cells.txt] {
  if {[lindex $line 0] eq "freed"} { lappend freed [lrange $line 1 4] }
}
# every site of a new fill cell within a freed place
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set added {}
set outside {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  lappend added $inst
  lassign [box_of $inst] x0 y0 x1 y1
  set inside [expr {[is_fill $inst] && [string match $fill_prefix* [$inst getName]]}]
  for {set x [expr {$x0 + $site_width / 2}]} {$inside && $x < $x1} {incr x $site_width} {
    set inside 0
    foreach box $freed {
      lassign $box a b c d
      if {$x > $a && $x < $c && $y0 >= $b && $y1 <= $d} { set inside 1; break }
    }
  }
  if {!$inside} { lappend outside [$inst getName] }
}
puts "eco: [llength $added] fill cells placed in [llength $freed] freed places"
if {[llength $outside] > 0} { fail "cells placed beyond the freed places: [lrange $outside 0 9]" }

check_legal
check_supplies
check_router_drc 11_eco
set antenna_count [check_antennas -report_file $reports_dir/11_eco_antennas.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after the ECO" }

save_stage 11_eco

# the wiring as spliced, since fill touches no net
proc nets_section {file} {
  set lines [read_lines $file]
  set first [lsearch -regexp $lines {^NETS \d+ ;$}]
  set last [lsearch -exact $lines "END NETS"]
  if {$first < 0 || $last < $first} { fail "$file has no NETS section" }
  lrange $lines $first $last
}
if {[nets_section $results_dir/11_eco.def] ne [nets_section $results_dir/2_route.def]} {
  fail "the nets of 11_eco.def differ from 2_route.def"
}

write_verilog -remove_cells $physical_cells $results_dir/11_eco.v

read_extraction 11_eco
report_clock_tree 11_eco
report_corners 11_eco
report_setup 11_eco
report_area 11_eco

# the changed registers
set registers {}
foreach connection $eco_connections {
  lassign $connection inst_name pin
  if {![string match ${eco_prefix}_* $inst_name]} { lappend registers [database_object Inst $inst_name] }
}
set pins {}
foreach pin [all_registers -data_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst in $registers && [get_name [$pin port]] eq "D"} { lappend pins $pin }
}
if {[llength $pins] != [llength $registers]} { fail "found [llength $pins] of the [llength $registers] changed registers' D pins" }
set lines {}
foreach corner [dict keys $timing_corners] {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no $label path to the changed registers at $corner" }
    set path [lindex $paths 0]
    lappend lines [format "changed registers %s %s slack %.1f ps at %s" $label $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
write_lines $reports_dir/11_eco_registers.rpt $lines
puts [join $lines \n]
