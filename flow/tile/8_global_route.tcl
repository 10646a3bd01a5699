source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_cts $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# edge pins clear of the straps
# a few pin pairs on M6 lie within the height of a supply strap, where the router finds no
# access to the west pin, so each such pair moves together to the nearest free M6 track
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} { lappend straps [list [$wire yMin] [$wire yMax]] }
    }
  }
}
proc strap_clear {low high} {
  foreach strap $::straps {
    if {$high + $::clearance > [lindex $strap 0] && $low - $::clearance < [lindex $strap 1]} { return 0 }
  }
  return 1
}
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M6"} { continue }
  dict lappend edge_pins [expr {([$box yMin] + [$box yMax]) / 2}] [list [$bterm getName] [$box xMin] [expr {[$box yMax] - [$box yMin]}]]
}
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
dict for {y pins} $edge_pins {
  set half [expr {[lindex $pins 0 2] / 2}]
  if {[strap_clear [expr {$y - $half}] [expr {$y + $half}]]} { continue }
  set best ""
  foreach track $tracks {
    if {[dict exists $edge_pins $track] || ![strap_clear [expr {$track - $half}] [expr {$track + $half}]]} { continue }
    if {$best eq "" || abs($track - $y) < abs($best - $y)} { set best $track }
  }
  foreach pin $pins {
    lassign $pin name x
    place_pin -pin_name $name -layer M6 -location [list [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]] -force_to_die_boundary
  }
  dict set edge_pins $best $pins
  puts [format "edge pins %s moved from %.3f to %.3f um" [join [lmap pin $pins {lindex $pin 0}] " and "] [expr {double($y) / $dbu}] [expr {double($best) / $dbu}]]
}

global_route -congestion_report_file $reports_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_before_repair

# repair on routed estimates
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/8_congestion_after_repair.rpt
check_legal
check_supplies

# the kit's LEF has no antenna rules and no diode, so this only confirms that nothing is found
set antenna_count [check_antennas -report_file $reports_dir/8_antennas.rpt]
puts "antenna violations $antenna_count"
if {$antenna_count > 0} { fail "$antenna_count antenna violations on the global routes" }

estimate_parasitics -global_routing
report_clock_tree 8_global_route
report_corners 8_global_route
report_setup 8_global_route
report_area 8_global_route
save_stage 8_global_route
