source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
suppress_message PPL 70
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# flops are counted at the area of their scan twins
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    foreach {plain scan} $::scan_cell_map {
      if {[string match "${plain}_*" [$master getName]]} {
        set master [$::db findMaster [string map [list $plain $scan] [$master getName]]]
      }
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_master [$db findMaster $tile_cell]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_cell]]

proc round_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# strip areas
set tile_insts [tiles]
if {[llength $tile_insts] != $tile_rows * $tile_columns} {
  fail "expected [expr {$tile_rows * $tile_columns}] tiles, found [llength $tile_insts]"
}
set strip_insts(west) [unit_instances $west_units]
set strip_insts(east) [unit_instances $east_units]
set strip_insts(north) [unit_instances $north_units]

# glue logic
# the cells that the netlist leaves at the top go to the strip of what they drive, so that
# a value crosses the cluster once, as an input of the glue; a tile's west pins count as the
# west strip and its east pins as the east. Cells that drive only other glue follow once
# those are placed, and those that reach nothing placed go by what drives them
set strip_of {}
foreach strip {west east north} {
  foreach inst $strip_insts($strip) { dict set strip_of $inst $strip }
}
set glue {}
set channel_insts [channel_cells]
foreach inst [$block getInsts] {
  if {[dict exists $strip_of $inst] || [$inst getMaster] eq $tile_master || $inst in $channel_insts} { continue }
  lappend glue $inst
}
proc connected_strips {inst side} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} { continue }
      if {[$other_inst getMaster] eq $::tile_master} {
        set pin [[$other getMTerm] getName]
        if {[string match w_* $pin]} { dict incr votes west }
        if {[string match e_* $pin]} { dict incr votes east }
      } elseif {[dict exists $::strip_of $other_inst]} {
        dict incr votes [dict get $::strip_of $other_inst]
      }
    }
  }
  return $votes
}
for {set pass 0} {$pass < 8 && [llength $glue] > 0} {incr pass} {
  set left {}
  set decided {}
  foreach inst $glue {
    set votes [connected_strips $inst loads]
    if {[dict size $votes] == 0 && $pass >= 4} { set votes [connected_strips $inst drivers] }
    if {[dict size $votes] == 0} { lappend left $inst; continue }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set decided $inst $best
  }
  dict for {inst strip} $decided {
    dict set strip_of $inst $strip
    lappend strip_insts($strip) $inst
  }
  set glue $left
}
lappend strip_insts(north) {*}$glue

set west_area [cell_area $strip_insts(west)]
set east_area [cell_area $strip_insts(east)]
set north_area [cell_area $strip_insts(north)]
puts [format "cell area with scan flops: west %.1f, east %.1f, north %.1f um2" $west_area $east_area $north_area]

# tracks of a layer as offset and pitch in database units
proc track_pattern {layer_name direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# tile pin centres along one axis, in the tile's own frame, by layer
proc tile_pin_centres {axis layers} {
  set centres {}
  foreach mterm [$::tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { continue }
        set low [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
        set high [expr {$axis eq "y" ? [$box yMax] : [$box xMax]}]
        dict lappend centres $layer [expr {($low + $high) / 2}]
      }
    }
  }
  return $centres
}

# the least position from start, on the given step, at which the most tile pins lie on their
# tracks, ties going to the lowest. A mirrored tile cannot have both its M4 and its M6 pins
# on track, since mirroring moves the two grids apart by half their common step
proc aligned_position {start step axis layers copies {mirrored 0}} {
  set centres [tile_pin_centres $axis $layers]
  set extent [expr {$axis eq "y" ? [$::tile_master getHeight] : [$::tile_master getWidth]}]
  set start [expr {round(ceil($start * $::dbu / $step - 1e-9) * $step)}]
  set best ""
  for {set candidate $start} {$candidate < $start + 192 * $step} {incr candidate $step} {
    set aligned 0
    dict for {layer positions} $centres {
      lassign [track_pattern $layer $axis] offset pitch
      foreach copy $copies {
        foreach position $positions {
          set placed [expr {$candidate + $copy + ($mirrored ? $extent - $position : $position)}]
          if {($placed - $offset) % $pitch == 0} { incr aligned }
        }
      }
    }
    if {$best eq "" || $aligned > [lindex $best 1]} { set best [list $candidate $aligned] }
  }
  list [expr {[lindex $best 0] / double($::dbu)}] [lindex $best 1]
}

# north strip
# the apb units sit under their pins at the west end, over the first columns, and the
# strip is as deep as they need, but never shallower than the channel
set channel_height [expr {$channel_rows * $row_height}]
set apb_span [expr {$apb_pin_columns * $tile_width}]
set north_height [expr {$north_area / ($strip_utilization * $apb_span) + $tile_halo_y}]
set north_height [round_up [expr {max($north_height, $strip_min_rows * $row_height)}] $row_height]

# a first outline only to lay the tracks that the tiles are aligned to
set reach [expr {$tile_columns * $tile_width + 2 * $tile_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $reach $reach] -core_area [list 0 0 $reach $reach]
source $platform_dir/openRoad/make_tracks.tcl

# the two rows
# each row sits at the lowest height above its minimum at which most of its edge pins are on track
set edge_layers {M4 M6}
set site_step [expr {round($site_width * $dbu)}]
lassign [aligned_position 0 1 y $edge_layers 0 1] row_bottom(0) aligned(0)
lassign [aligned_position [expr {$row_bottom(0) + $tile_height + $channel_height}] 1 y $edge_layers 0] row_bottom(1) aligned(1)
set channel_height [expr {$row_bottom(1) - $row_bottom(0) - $tile_height}]
set row_top [expr {$row_bottom(1) + $tile_height}]
set die_height [round_up [expr {$row_top + $north_height}] $row_height]
set north_height [expr {$die_height - $row_top}]

# west and east strips
# each runs the whole height, so its width is its area at the target utilization over
# that height, with the taps of every row, plus the halo beside the tiles
proc strip_width {area} {
  set width [round_up [expr {$::tile_halo_x + 2 * $::site_width}] $::site_width]
  while 1 {
    set rows [expr {round($::die_height / $::row_height)}]
    set taps_per_row [expr {2 + $width / (2.0 * $::tap_distance)}]
    set row_width [expr {$width - $::tile_halo_x}]
    set utilization [expr {($area + $rows * $taps_per_row * $::tap_area) / ($row_width * $::die_height)}]
    if {$utilization <= $::strip_utilization} { return [list $width $utilization] }
    set width [expr {$width + $::site_width}]
  }
}
lassign [strip_width $west_area] west_width west_utilization
lassign [strip_width $east_area] east_width east_utilization

# the west strip is widened to the site at which most south pins of the tiles are on track
set copies {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend copies [expr {round($column * $tile_width * $dbu)}]
}
lassign [aligned_position $west_width $site_step x $south_pin_layer $copies] west_width south_aligned
set tile_array_width [expr {$tile_columns * $tile_width}]
set die_width [expr {$west_width + $tile_array_width + $east_width}]

puts [format "outline %.3f x %.3f um, tiles %.3f x %.3f um each" $die_width $die_height $tile_width $tile_height]
puts [format "strips west %.3f um (%.1f%%), east %.3f um (%.1f%%), north %.3f um, channel %.3f um" \
  $west_width [expr {100 * $west_utilization}] $east_width [expr {100 * $east_utilization}] $north_height $channel_height]
puts [format "rows at %.3f and %.3f um; on track: row 0 %d, row 1 %d of %d edge pins, %d of %d south pins" \
  $row_bottom(0) $row_bottom(1) $aligned(0) $aligned(1) [llength [concat {*}[dict values [tile_pin_centres y $edge_layers]]]] \
  $south_aligned [expr {3 * $tile_columns}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# tiles
# row 0 is mirrored so that both rows turn their south edge, with clk, rst_n and scan_en, to the channel;
# neighbours abut exactly, whatever the tracks, so the pins that they share touch
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set name [format $tile_name_format $row $column]
    set x [expr {$west_width + $column * $tile_width}]
    place_macro -macro_name $name -location [list $x $row_bottom($row)] \
      -orientation [lindex $tile_orientations $row] -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# rows around the tiles
# the halo keeps cells clear of the tiles' edge pins and of their bloated obstructions
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# supply strap keep-outs for pins
# these follow the grid of the power stage, which takes the same offsets from here
set tile_pin_x {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} { lappend tile_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
}
set m5_pitch [expr {$tile_width / $m5_straps_per_tile}]
set m5_span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set best_offset 0
set best_clearance -1
for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + 0.048}]} {
  set clearance 1e9
  foreach x $tile_pin_x {
    set phase [expr {fmod($x - $offset + 10 * $m5_pitch, $m5_pitch)}]
    set clearance [expr {min($clearance, max($phase - $m5_span, $m5_pitch - $phase))}]
  }
  if {$clearance > $best_clearance} { set best_clearance $clearance; set best_offset $offset }
}
if {$best_clearance < $m5_pin_clearance} { fail "no M5 strap offset clears the tiles' south pins" }
set m5_offset [expr {fmod($west_width + $best_offset, $m5_pitch)}]
set channel_middle [expr {$row_bottom(0) + $tile_height + $channel_height / 2}]
set m6_offset [expr {fmod($channel_middle - $m6_strap_width - $m6_strap_spacing / 2, $m6_strap_pitch)}]
puts [format "M5 straps every %.3f um from %.3f, %.3f um clear of the tile pins; M6 straps every %.3f um from %.3f" \
  $m5_pitch $m5_offset $best_clearance $m6_strap_pitch $m6_offset]
set grid_file [open $results_dir/grid_offsets.tcl w]
puts $grid_file "set m5_pitch $m5_pitch\nset m5_offset $m5_offset\nset m6_offset $m6_offset"
close $grid_file

proc strap_spans {offset pitch span extent} {
  set spans {}
  set clearance 0.1
  for {set start $offset} {$start < $extent} {set start [expr {$start + $pitch}]} {
    lappend spans [list [expr {$start - $clearance}] [expr {$start + $span + $clearance}]]
  }
  return $spans
}
set pin_keepouts($edge_pin_layer) {}
set pin_keepouts($north_pin_layer) [strap_spans $m5_offset $m5_pitch $m5_span $die_width]

# the nearest track of a layer that no strap covers and no other pin is near
set used_tracks [dict create $edge_pin_layer {} $north_pin_layer {}]
proc free_track {layer_name position direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best ""
  foreach track $tracks {
    set track [expr {double($track) / $::dbu}]
    set blocked 0
    foreach span $::pin_keepouts($layer_name) {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set blocked 1; break }
    }
    foreach used [dict get $::used_tracks $layer_name] {
      if {abs($track - $used) < $::pin_separation} { set blocked 1; break }
    }
    if {$blocked} { continue }
    if {$best eq "" || abs($track - $position) < abs($best - $position)} { set best $track }
  }
  if {$best eq ""} { fail "no free $layer_name track near $position" }
  dict lappend ::used_tracks $layer_name $best
  return $best
}

# port names from the buses of the settings, lowest bit first
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    } else {
      lappend names $pattern
    }
  }
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} { fail "the settings name a port $name that the netlist lacks" }
  }
  return $names
}

proc place_edge_pin {name layer x y direction} {
  set track [free_track $layer [expr {$direction eq "y" ? $y : $x}] $direction]
  if {$direction eq "y"} { set y $track } else { set x $track }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc spread_pins {names x from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / max($count, 1)}]
  for {set k 0} {$k < $count} {incr k} {
    place_edge_pin [lindex $names $k] $::edge_pin_layer $x [expr {$from + ($k + 0.5) * $pitch}] y
  }
}

# scan ports face the tile pins that they connect to
set tile_facing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $tile_master} { continue }
    set box [$iterm getBBox]
    if {[$box xMin] == round($west_width * $dbu)} {
      set x 0
    } elseif {[$box xMax] == round(($die_width - $east_width) * $dbu)} {
      set x $die_width
    } else {
      continue
    }
    place_edge_pin [$bterm getName] $edge_pin_layer $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] y
    lappend tile_facing [$bterm getName]
  }
}
puts "[llength $tile_facing] ports face their tile pins"

# west and east edges
# the clock enters at the mouth of the channel with the reset and scan enable beside it,
# and the other ports spread evenly above and below it in the order of their bits
set channel_bottom [expr {$row_bottom(0) + $tile_height + $tile_halo_y}]
set channel_top [expr {$row_bottom(1) - $tile_halo_y}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set middle [expr {[llength $channel_pins] / 2}]
for {set k 0} {$k < [llength $channel_pins]} {incr k} {
  place_edge_pin [lindex $channel_pins $k] $edge_pin_layer 0 \
    [expr {$channel_middle + ($k - $middle) * $channel_pin_spacing}] y
}
spread_pins [expand_ports $west_pins_below] 0 $edge_pin_margin $channel_bottom
spread_pins [expand_ports $west_pins_above] 0 $channel_top [expr {$die_height - $edge_pin_margin}]
spread_pins [expand_ports $east_pins_middle] $die_width [expr {$channel_middle - $east_middle_span / 2}] \
  [expr {$channel_middle + $east_middle_span / 2}]
spread_pins [expand_ports $east_pins_above] $die_width [expr {$channel_middle + $east_middle_span / 2}] \
  [expr {$die_height - $edge_pin_margin}]

# apb pins on the north edge over the apb units
set names [expand_ports $apb_pins]
set pitch [expr {$apb_span / [llength $names]}]
for {set k 0} {$k < [llength $names]} {incr k} {
  place_edge_pin [lindex $names $k] $north_pin_layer [expr {$west_width + ($k + 0.5) * $pitch}] $die_height x
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { fail "ports without a pin: $unplaced" }

# strips
# each unit is held to its strip, the apb units to the west end of the north strip under
# their pins; the rest of the north strip and the channel are left to repeaters
proc add_guide {name insts box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "guide %-6s %5d cells  x %.2f..%.2f  y %.2f..%.2f" $name [llength $insts] $x0 $x1 $y0 $y1]
}
add_guide west $strip_insts(west) [list 0 0 $west_width $die_height]
add_guide east $strip_insts(east) [list [expr {$die_width - $east_width}] 0 $die_width $die_height]
add_guide north $strip_insts(north) [list $west_width $row_top [expr {$west_width + $apb_span}] $die_height]

# channel
# the channel is left to the clock trunk, the reset and scan enable, and the repeaters of
# nets that cross the cluster, so the placer keeps logic out of it
create_blockage -soft -region [list $west_width [expr {$row_bottom(0) + $tile_height}] \
  [expr {$die_width - $east_width}] $row_bottom(1)]

save_stage 1_floorplan
