source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 2_power
# the scan inputs of the flops are left open until the chains are stitched
check_constrained */SI

# placement by wire length
# the strips already follow the data flow, and the timing weights of the placer pulled the
# cells of nets that cross the cluster together in the channel, which strung the step number
# back and forth along it, so the timing is left to the repairs that follow
global_placement -density $place_density

# registers of the tiles' resets
# each goes into the channel beside the middle of the tiles that it resets, so that the core
# reset crosses the cluster in the cycle before and the register's own net stays short
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach tile [tiles] {
  if {[$tile getOrient] eq "MX"} {
    set channel_bottom [expr {max($channel_bottom, [[$tile getBBox] yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [[$tile getBBox] yMin])}]
  }
}
set channel_y [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}]
set channel_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile_master [[lindex [tiles] 0] getMaster]
foreach inst [unit_instances $channel_registers] {
  set cells [concat [list $inst] [followers $inst]]
  set pins_x {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] getMaster] eq $tile_master} { lappend pins_x [[$load getBBox] xMin] }
      }
    }
  }
  if {[llength $pins_x] == 0} { fail "[$inst getName] drives no tile" }
  set x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  foreach cell $cells {
    $cell setLocation $x [expr {round($channel_y * $dbu) - 2 * $channel_row_height}]
    $cell setPlacementStatus PLACED
  }
  puts [format "channel register %s and %d followers at x %.1f um" [$inst getName] [expr {[llength $cells] - 1}] [expr {$x / double($dbu)}]]
}

# spare cells, whose flip-flops join the chains
if {[info exists spare_strips]} { source [file join [file dirname [info script]] spares.tcl] }

stitch_scan_chains

# port buffers
# each port gets a buffer beside its pin, in the strip of its edge, and the repairs keep it
set before [$block getInsts]
buffer_ports -buffer_cell $port_buffer
set port_buffers {}
foreach inst [$block getInsts] {
  if {$inst in $before} { continue }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $group
      set nearest_gap $gap
    }
  }
  $nearest addInst $inst
  lappend port_buffers [$inst getName]
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers"

# nets across the cluster
# a net with loads at both ends of the cluster gets a buffer at the far mouth of the channel
# for its far loads, and repeaters along the channel back to the near mouth, all kept as
# placed, because the repairs below buffer round the tiles badly, stringing such a net
# back and forth between the strips, and would rebuild a chain that they were given
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_mouth [expr {[[lindex [[$block findRegion west] getBoundaries] 0] xMax] / double($dbu) + $tile_halo_x}]
set east_mouth [expr {[[lindex [[$block findRegion east] getBoundaries] 0] xMin] / double($dbu) - $tile_halo_x}]
set repeaters [expr {int(ceil(($east_mouth - $west_mouth) / $channel_repeater_distance))}]
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isClocked]} { set clocked 1 }
  }
  if {$driver eq "" || $clocked} { continue }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master getType] eq "BLOCK" || [string match TIE* [$driver_master getName]]} { continue }
  set driver_west [expr {[[$driver getBBox] xMin] < $middle_x}]
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} { continue }
    if {([[$iterm getBBox] xMin] < $middle_x) != $driver_west} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] > 0} { lappend crossing_nets [list $driver_west $far] }
}

# each repeater also drives the far loads that lie beyond it along the channel, such as the
# tiles' reset pins, and the chains are staggered so that their repeaters do not pile up
proc pin_x {pin} {
  expr {[[[$::block findITerm [get_full_name $pin]] getBBox] xMin] / double($::dbu)}
}
set channel_buffers {}
set stagger [expr {$channel_repeater_distance / max([llength $crossing_nets], 1)}]
set index 0
foreach crossing $crossing_nets {
  lassign $crossing driver_west loads
  set chain_input {}
  for {set k 0} {$k <= $repeaters} {incr k} {
    set step [expr {($east_mouth - $west_mouth) * $k / $repeaters - ($k > 0 && $k < $repeaters ? $index * $stagger : 0)}]
    set x [expr {$driver_west ? $east_mouth - $step : $west_mouth + $step}]
    set beyond {}
    set rest {}
    foreach load $loads {
      if {$driver_west ? [pin_x $load] >= $x : [pin_x $load] <= $x} { lappend beyond $load } else { lappend rest $load }
    }
    set loads $rest
    if {[llength $beyond] + [llength $chain_input] == 0} { continue }
    set buffer [insert_buffer -buffer_cell $crossing_buffer -load_pins [concat $beyond $chain_input] \
      -buffer_name channel_repeater -net_name channel_repeater -location [list $x $channel_y]]
    lappend channel_buffers [get_full_name $buffer]
    set chain_input [get_pins [get_full_name $buffer]/A]
  }
  incr index
}
set_dont_touch $channel_buffers
puts "[llength $crossing_nets] nets cross the cluster through the channel, [llength $channel_buffers] repeaters"

# repeaters along the channel and the strips
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# ties of tile pins
# the repairs give each tied tile pin a tie of its own, but put it at the tile's origin,
# in the mouth of the channel, so each is moved into its strip beside its pin and kept
# there, since every later repair would take it back
set tile_master [[lindex [tiles] 0] getMaster]
set halo [expr {round($tile_halo_x * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} { continue }
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] ne $tile_master} { continue }
      set pin [$load getBBox]
      set tile [[$load getInst] getBBox]
      set x [expr {[$pin xMin] <= [$tile xMin] ? [$tile xMin] - $halo - [[$inst getMaster] getWidth] : [$tile xMax] + $halo}]
      $inst setLocation $x [$pin yMin]
      set strip [$block findGroup [expr {$x < $middle_x ? "west" : "east"}]]
      if {[$inst getGroup] eq "NULL" && ([$pin xMin] <= [$tile xMin] || [$pin xMax] >= [$tile xMax])} { $strip addInst $inst }
      lappend moved [$inst getName]
    }
  }
}
set_dont_touch $moved
puts "[llength $moved] tie cells moved beside their tile pins"

# the buffers that fell on the tiles are only legal after detailed placement, so timing is
# repaired once more from their legal places
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
adopt_new_cells
detailed_placement
optimize_mirroring
check_legal
global_connect
check_supplies

# cells in their strips
set block [ord::get_db_block]
set stray {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend stray [$inst getName]
    }
  }
}
if {[llength $stray] > 0} { fail "[llength $stray] cells lie outside their strip, first [lrange $stray 0 4]" }

# the strips' regions served placement; from here the cells of the tree and the repairs are
# legalized where they are put, in a strip too, so each region gives way to a plain group of
# the same name that keeps its members
foreach group [$block getGroups] {
  set name [$group getName]
  set members [$group getInsts]
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set plain [odb::dbGroup_create $block $name]
  foreach inst $members { $plain addInst $inst }
}

estimate_parasitics -placement
report_setup 3_place
report_area 3_place
save_stage 3_place
write_verilog $results_dir/3_place.v
