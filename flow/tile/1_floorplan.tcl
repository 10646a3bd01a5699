source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc scan_twin {master_name} {
  foreach {plain scan} $::scan_cell_map {
    if {[string match "${plain}_*" $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

# cell area with scan flops and lockup latches
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area + $scan_chains * [master_area [$db findMaster $lockup_cell]]}]

# outline
# the width is a whole number of sites and of south pin layer pitches, so that the south pins
# of every column of the cluster lie on the same tracks; the height is a whole number of rows
# and of edge pin layer pitches, so that the edge pins of a mirrored copy are on track too
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} { break }
}
proc common_multiple {a b} {
  set x $a
  set y $b
  while {$y != 0} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}
set width_step [expr {double([common_multiple [$site getWidth] [[$tech findLayer $south_pin_layer] getPitch]]) / $dbu}]
set height_step [expr {double([common_multiple [$site getHeight] [[$tech findLayer $edge_pin_layer] getPitch]]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_cell]]
set steps [expr {int(ceil(sqrt($cell_area / $target_utilization / $outline_aspect) / $width_step))}]
while 1 {
  set width [expr {$steps * $width_step}]
  set height [expr {round($outline_aspect * $width / $height_step) * $height_step}]
  if {[info exists fixed_outline]} { lassign $fixed_outline width height }
  set sites [expr {round($width / $site_width)}]
  set rows [expr {round($height / $row_height)}]
  set taps_per_row [expr {2 + $width / (2.0 * $tap_distance)}]
  set utilization [expr {($cell_area + $rows * $taps_per_row * $tap_area) / ($width * $height)}]
  if {$utilization <= $target_utilization || [info exists fixed_outline]} { break }
  incr steps
}

# a drop-in keeps its release's outline, which must still be on the site and pin grids
if {[info exists fixed_outline]} {
  foreach {size step} [list $width $width_step $height $height_step] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { fail "fixed outline $width x $height is off the grid of $step um" }
  }
  if {$utilization > $target_utilization + $utilization_tolerance} {
    fail [format "the cells need %.1f%% of the fixed outline" [expr {100 * $utilization}]]
  }
}
puts [format "outline %.3f x %.3f um, %d rows of %d sites, cell area %.1f um2, utilization %.1f%%" \
  $width $height $rows $sites $cell_area [expr {100 * $utilization}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

suppress_message PPL 70

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# strap keep-outs for pins
# the grid centres each strap pair's first strap on the offset
proc strap_spans {offset pitch strap_width spacing extent} {
  set spans {}
  set clearance 0.1
  for {set start $offset} {$start < $extent} {set start [expr {$start + $pitch}]} {
    set low [expr {$start - $strap_width / 2.0}]
    lappend spans [list [expr {$low - $clearance}] [expr {$low + 2 * $strap_width + $spacing + $clearance}]]
  }
  return $spans
}
set pin_keepouts($edge_pin_layer) {}
set pin_keepouts($south_pin_layer) [strap_spans $m5_strap_offset $m5_strap_pitch $m5_strap_width $m5_strap_spacing $width]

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
    if {$blocked} { continue }
    if {$best eq "" || abs($track - $position) < abs($best - $position)} { set best $track }
  }
  return $best
}

proc port_bits {bus} {
  set bits {}
  foreach port [get_ports -quiet $bus] { lappend bits [get_full_name $port] }
  if {[llength $bits] == 0} { foreach port [get_ports -quiet "$bus\\\[*\\\]"] { lappend bits [get_full_name $port] } }
  return [lsort -dictionary $bits]
}

# west and east pins, partners at one height and layer
set west_pins {}
set east_pins {}
foreach group $pin_groups {
  lassign $group label west_buses east_buses
  foreach west_bus $west_buses east_bus $east_buses {
    set west_bits [port_bits $west_bus]
    set east_bits [port_bits $east_bus]
    if {[llength $west_bits] != [llength $east_bits] || [llength $west_bits] == 0} {
      fail "pin group $label: $west_bus has [llength $west_bits] bits and $east_bus [llength $east_bits]"
    }
    lappend west_pins {*}$west_bits
    lappend east_pins {*}$east_bits
  }
}
set pin_count [llength $west_pins]
set pin_pitch [expr {($height - 2 * $edge_pin_margin) / $pin_count}]
set used {}
for {set k 0} {$k < $pin_count} {incr k} {
  set y [free_track $edge_pin_layer [expr {$edge_pin_margin + ($k + 0.5) * $pin_pitch}] y]
  if {[dict exists $used $y]} { fail "two edge pins fall on track $y of $edge_pin_layer" }
  dict set used $y 1
  place_pin -pin_name [lindex $west_pins $k] -layer $edge_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $east_pins $k] -layer $edge_pin_layer -location [list $width $y] -force_to_die_boundary
}
puts [format "%d edge pin pairs at %.3f um" $pin_count $pin_pitch]

# south pins, clk in the middle
set middle [expr {[llength $south_pins] / 2}]
for {set k 0} {$k < [llength $south_pins]} {incr k} {
  set x [free_track $south_pin_layer [expr {$width / 2 + ($k - $middle) * $south_pin_spacing}] x]
  place_pin -pin_name [lindex $south_pins $k] -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { fail "ports without a pin: $unplaced" }

set hierarchy [module_instances]
if {[llength $hierarchy] == 0} {
  fail "the netlist keeps no hierarchy, so the placement guides find no modules"
}

proc instances_of {modules} {
  set paths {}
  foreach entry $::hierarchy {
    lassign $entry module path
    if {$module in $modules} { lappend paths $path }
  }
  set insts {}
  foreach inst [$::block getInsts] {
    foreach path $paths {
      if {[string first "$path/" [$inst getName]] == 0} { lappend insts $inst; break }
    }
  }
  return $insts
}

proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$::db findMaster $twin] }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc add_guide {name insts box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "guide %-12s %5d cells  x %.2f..%.2f  y %.2f..%.2f" $name [llength $insts] $x0 $x1 $y0 $y1]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# port registers along the edges
# port buffers are passed through, so each pin finds the register behind it
proc port_registers {ports} {
  set registers {}
  foreach port $ports {
    set nets [get_nets -quiet -of_objects [get_ports $port]]
    set seen {}
    while {[llength $nets] > 0} {
      set next {}
      foreach pin [get_pins -quiet -of_objects $nets] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $seen [get_full_name $cell]]} { continue }
        dict set seen [get_full_name $cell] 1
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_sequential]} {
          lappend registers [$::block findInst [get_full_name $cell]]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          foreach other [get_pins -of_objects $cell -filter "direction != [get_property $pin direction]"] {
            lappend next [get_nets -quiet -of_objects $other]
          }
        }
      }
      set nets [lsort -unique [concat {*}$next]]
    }
  }
  return [lsort -unique $registers]
}
set west_registers [port_registers $west_pins]
set east_registers [port_registers $east_pins]
set west_column [expr {max($port_column_min_width, [insts_area $west_registers] / ($height * $guide_utilization))}]
set east_column [expr {max($port_column_min_width, [insts_area $east_registers] / ($height * $guide_utilization))}]
set west_column [snap $west_column $site_width]
set east_column [snap $east_column $site_width]
add_guide west_ports $west_registers [list 0 0 $west_column $height]
add_guide east_ports $east_registers [list [expr {$width - $east_column}] 0 $width $height]

# store in the middle band, a lane on each side of it, the solver beside the lower lane
set inner_left $west_column
set inner_right [expr {$width - $east_column}]
set inner_width [expr {$inner_right - $inner_left}]
proc band_height {insts} {
  snap [expr {[insts_area $insts] / ($::inner_width * $::guide_utilization)}] $::row_height
}
set store [instances_of $store_module]
set store_height [band_height $store]
set store_bottom [snap [expr {($height - $store_height) / 2}] $row_height]
set store_top [expr {$store_bottom + $store_height}]
add_guide store $store [list $inner_left $store_bottom $inner_right $store_top]

set lane_paths {}
foreach entry $hierarchy {
  if {[lindex $entry 0] eq $lane_module} { lappend lane_paths [lindex $entry 1] }
}
set lane_paths [lsort -dictionary $lane_paths]
if {[llength $lane_paths] != 2} { fail "expected two $lane_module instances, found [llength $lane_paths]" }
set lane_insts {}
foreach path $lane_paths {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] == 0} { lappend insts $inst }
  }
  lappend lane_insts $insts
}
set lower_height [band_height [lindex $lane_insts 0]]
set upper_height [band_height [lindex $lane_insts 1]]
set lower_bottom [expr {$store_bottom - $lower_height}]
add_guide lane_lower [lindex $lane_insts 0] [list $inner_left $lower_bottom $inner_right $store_bottom]
add_guide lane_upper [lindex $lane_insts 1] [list $inner_left $store_top $inner_right [expr {$store_top + $upper_height}]]

set solver [instances_of $solver_modules]
set solver_height [band_height $solver]
set solver_bottom [expr {$lower_bottom - $solver_height}]
if {$solver_bottom < 0 || $store_top + $upper_height > $height} {
  fail "the guide bands need more than the core's height"
}
add_guide solver $solver [list $inner_left $solver_bottom $inner_right $lower_bottom]

save_stage 1_floorplan
