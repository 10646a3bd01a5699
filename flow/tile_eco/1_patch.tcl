source [file join [file dirname [info script]] common.tcl]

read_libraries $timing_corners
read_db $release_dir/11_eco.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)

set start [placement_table]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# new nets and cells
set new_nets {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { fail "net $name is in the released layout already" }
  dict set new_nets $name [odb::dbNet_create $block $name]
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  if {[$block findInst $name] ne "NULL"} { fail "instance $name is in the released layout already" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name for $name" }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
}

proc note_net {net kind} {
  set name [$net getName]
  if {[dict exists $::new_nets $name]} { return }
  set before [expr {[dict exists $::touched $name] ? [dict get $::touched $name] : $kind}]
  dict set ::touched $name [expr {$before eq $kind ? $kind : "rewired"}]
}

# connections
set touched {}
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [expr {[dict exists $new_cells $inst_name] ? [dict get $new_cells $inst_name] : [database_object Inst $inst_name]}]
  set net [expr {[dict exists $new_nets $net_name] ? [dict get $new_nets $net_name] : [database_object Net $net_name]}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[dict exists $new_cells $inst_name]} { fail "$inst_name/$pin is connected twice" }
    $iterm disconnect
    note_net $old lost
  }
  $iterm connect $net
  note_net $net gained
}

# swept gates
set swept {}
set freed {}
foreach name $eco_swept {
  set inst [database_object Inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      note_net [$iterm getNet] lost
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName]]
  lappend freed [box_of $inst]
  odb::dbInst_destroy $inst
}

# nets left with no pin go too
set removed_nets {}
dict for {name kind} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# every changed net with one driver and a load
proc signal_pins {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  list $drivers $loads
}
set faults {}
foreach name [concat [dict keys $new_nets] [dict keys $touched]] {
  lassign [signal_pins [$block findNet $name]] drivers loads
  if {$drivers != 1 || $loads == 0} { lappend faults "$name ($drivers drivers, $loads loads)" }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { lappend faults "$name/[[$iterm getMTerm] getName] open" }
  }
}
if {[llength $faults] > 0} { fail "[llength $faults] faults in the patched netlist: [lrange $faults 0 9]" }
add_supply_connections
puts "eco: [dict size $new_cells] cells added, [llength $swept] swept, [dict size $new_nets] nets added,\
  [dict size $touched] released nets rewired, [llength $removed_nets] removed"

# sites
# each row's sites hold "" when free, the name of a fill cell, or # and the threshold of a cell
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict set rows $y [list $x [$row getSiteCount] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set row_height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 4]
set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 3]
set sites {}
dict for {y row} $rows { dict set sites $y [lrepeat [lindex $row 1] ""] }
set fill_span {}

proc threshold {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} { return $flavour }
  return ?
}

proc occupy {box value} {
  lassign $box x0 y0 x1 y1
  set spans {}
  for {set y [expr {$y0 - $y0 % $::row_height}]} {$y < $y1} {incr y $::row_height} {
    if {![dict exists $::rows $y]} { continue }
    lassign [dict get $::rows $y] origin count
    set first [expr {max(0, ($x0 - $origin) / $::site_width)}]
    set last [expr {min($count, ($x1 - $origin + $::site_width - 1) / $::site_width)}]
    set states [dict get $::sites $y]
    for {set index $first} {$index < $last} {incr index} { lset states $index $value }
    dict set ::sites $y $states
    lappend spans [list $y $first $last]
  }
  return $spans
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
  set master_name [[$inst getMaster] getName]
  if {[is_fill $inst]} {
    dict set fill_span [$inst getName] [occupy [box_of $inst] [$inst getName]]
  } else {
    occupy [box_of $inst] "#[threshold $master_name]"
  }
}

# legalization keeps a guide's region for the cells of its group, and the new cells are in none
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    occupy [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]] "#G"
  }
}

# held wires on M2 by row, since a pin under held M2 tracks may have no way in
set changed_names [concat [dict keys $new_nets] [dict keys $touched]]
set m2_shapes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed_names} { continue }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
      if {![string match -nocase *VIA12* $via] && ![string match -nocase *VIA23* $via]} { continue }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    dict lappend m2_shapes [expr {$middle - $middle % $row_height}] [list [$shape xMin] [$shape xMax] $middle]
  }
}

# centre of the drivers of a cell's inputs and the loads of its output, new cells where they stand
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::estimates [$inst getName]]} { return [dict get $::estimates [$inst getName]] }
  if {[dict exists $::new_cells [$inst getName]]} { return "" }
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc target {name} {
  set inst [dict get $::new_cells $name]
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} { continue }
      lappend points [pin_point $other]
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != $output} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
  set points [lsearch -all -inline -not -exact $points ""]
  if {[llength $points] == 0} { return "" }
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set estimates {}
for {set round 0} {$round < 5} {incr round} {
  set next {}
  foreach name [dict keys $new_cells] {
    set point [target $name]
    if {$point ne ""} { dict set next $name $point }
  }
  set estimates $next
}
if {[dict size $estimates] != [dict size $new_cells]} { fail "new cells without a connected place" }

# cost of a span in dbu: distance, fill lost beyond the cell, M2 tracks that held wires take over it,
# and a low threshold beside it, since the cells are RVT and each implant should stay whole
proc span_cost {y first width point} {
  lassign [dict get $::rows $y] origin count
  set states [dict get $::sites $y]
  set x [expr {$origin + ($first + $width / 2.0) * $::site_width}]
  set cost [expr {abs($x - [lindex $point 0]) + abs($y + $::row_height / 2.0 - [lindex $point 1])}]
  set fills {}
  set empty 0
  foreach state [lrange $states $first [expr {$first + $width - 1}]] {
    if {$state eq ""} { incr empty } elseif {$state ni $fills} { lappend fills $state }
  }
  set removed 0
  set low 0
  foreach fill $fills {
    foreach span [dict get $::fill_span $fill] { incr removed [expr {[lindex $span 2] - [lindex $span 1]}] }
    if {[threshold [[[$::block findInst $fill] getMaster] getName]] ne "R"} { set low 1 }
  }
  foreach side [list [expr {$first - 1}] [expr {$first + $width}]] {
    if {$side >= 0 && $side < $count && [string match "#*" [lindex $states $side]] && [lindex $states $side] ni {#R #N #G}} { set low 1 }
  }
  set cost [expr {$cost + ($removed + $empty - $width) * $::site_width + $low * 2000}]
  set x0 [expr {$origin + $first * $::site_width}]
  set x1 [expr {$x0 + $width * $::site_width}]
  set blocked {}
  if {[dict exists $::m2_shapes $y]} {
    foreach wire [dict get $::m2_shapes $y] {
      lassign $wire left right middle
      if {$left < $x1 && $right > $x0 && $middle ni $blocked} { lappend blocked $middle }
    }
  }
  expr {$cost + [llength $blocked] * 2000}
}

proc best_span {width point reach} {
  lassign $point tx ty
  set best ""
  dict for {y row} $::rows {
    if {abs($y + $::row_height / 2.0 - $ty) > $reach} { continue }
    lassign $row origin count
    set states [dict get $::sites $y]
    set low [expr {max(0, int(($tx - $reach - $origin) / $::site_width))}]
    set high [expr {min($count, int(($tx + $reach - $origin) / $::site_width))}]
    set run_start -1
    for {set index $low} {$index <= $high} {incr index} {
      set free [expr {$index < $high && ![string match "#*" [lindex $states $index]]}]
      if {$free && $run_start < 0} { set run_start $index }
      if {!$free && $run_start >= 0} {
        for {set first $run_start} {$first + $width <= $index} {incr first} {
          set cost [span_cost $y $first $width $point]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $first] }
        }
        set run_start -1
      }
    }
  }
  return $best
}

# each cell takes the cheapest span near its target, and the fill under it goes
set removed_fill {}
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set point [target $name]
  set best ""
  foreach reach {8 16 32} {
    set best [best_span $width $point [expr {$reach * $dbu}]]
    if {$best ne ""} { break }
  }
  if {$best eq ""} { fail "no free span for $name within 32 um of its pins" }
  lassign $best cost y first
  lassign [dict get $rows $y] origin count orient
  set states [dict get $sites $y]
  foreach state [lsort -unique [lrange $states $first [expr {$first + $width - 1}]]] {
    if {$state eq ""} { continue }
    set fill [$block findInst $state]
    lappend removed_fill [list $state [[$fill getMaster] getName]]
    lappend freed [box_of $fill]
    foreach span [dict get $fill_span $state] {
      lassign $span fill_y fill_first fill_last
      set fill_states [dict get $sites $fill_y]
      for {set index $fill_first} {$index < $fill_last} {incr index} { lset fill_states $index "" }
      dict set sites $fill_y $fill_states
    }
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation [expr {$origin + $first * $site_width}] $y
  $inst setPlacementStatus PLACED
  occupy [box_of $inst] "#N"
  dict set estimates $name [list [expr {$origin + ($first + $width / 2.0) * $site_width}] [expr {$y + $row_height / 2.0}]]
  puts [format "eco: %-8s %-22s at %8.3f %8.3f %s, %.2f um from its pins" $name [[$inst getMaster] getName] \
    [expr {double($origin + $first * $site_width) / $dbu}] [expr {double($y) / $dbu}] $orient \
    [expr {hypot([lindex $point 0] - [lindex [dict get $estimates $name] 0], [lindex $point 1] - [lindex [dict get $estimates $name] 1]) / $dbu}]]
}

# legalize with every released cell locked
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend released [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
set placed [placement_table]
detailed_placement
foreach name $released {
  [$block findInst $name] setPlacementStatus [lindex [dict get $start $name] 3]
}

set moved [moved_instances $start $released]
puts "eco: [llength $moved] of [llength $released] released cells moved"
if {[llength $moved] > 0} { fail "released cells moved: [lrange $moved 0 9]" }
set shifted [moved_instances $placed [dict keys $new_cells]]
puts "eco: [llength $shifted] new cells moved by legalization"
dict for {name inst} $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} { fail "$name is [$inst getPlacementStatus]" }
}
check_legal
check_supplies
puts "eco: [llength $removed_fill] fill cells removed"

save_stage 1_patch

set lines [list "# written by flow/tile_eco/1_patch.tcl from [file join $release_dir 11_eco.odb] and $::env(ECO_CONE)"]
foreach name [dict keys $new_nets] { lappend lines "$name new" }
dict for {name kind} $touched { lappend lines "$name $kind" }
foreach name $removed_nets { lappend lines "$name removed" }
write_lines $results_dir/changed_nets.txt $lines

set lines [list "# written by flow/tile_eco/1_patch.tcl"]
dict for {name inst} $new_cells {
  lappend lines [list added $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach cell $swept { lappend lines [list swept {*}$cell] }
foreach cell $removed_fill { lappend lines [list fill {*}$cell] }
foreach box $freed { lappend lines [list freed {*}$box] }
write_lines $results_dir/patch_cells.txt $lines
