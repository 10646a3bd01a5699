source $::env(ECO2_LEVEL_COMMON)
source [file join [file dirname [info script]] .. .. tools layout_hooks_eco.tcl]

set release_dir $::env(ECO2_RELEASE_DIR)
set release_stage $::env(ECO2_RELEASE_STAGE)
set spare_map_file $::env(ECO2_SPARE_MAP)
if {![regexp {^(M\d+)-(M\d+)$} $::env(ECO2_LAYERS) -> eco_bottom_layer eco_top_layer]} {
  fail "ECO2_LAYERS must be a range such as M2-M4, not '$::env(ECO2_LAYERS)'"
}
set eco_derate 0.05

# the change script names objects as the Verilog netlist does, the database with escaped brackets
proc database_object {kind name} {
  set block [ord::get_db_block]
  set found {}
  foreach candidate [lsort -unique [list $name [string map {[ \\[ ] \\]} $name]]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL" && $object ni $found} { lappend found $object }
  }
  if {[llength $found] == 0} { fail "[string tolower $kind] $name is not in the database" }
  if {[llength $found] > 1} { fail "[string tolower $kind] $name matches more than one object" }
  return [lindex $found 0]
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# changed nets, one a line with its kind
proc changed_nets {file} {
  set nets {}
  foreach line [read_lines $file] {
    if {[string match #* $line]} { continue }
    if {![regexp {^(\S+) (\S+)$} $line -> name kind]} { fail "$file: cannot read '$line'" }
    if {$kind ne "removed"} { dict set nets $name $kind }
  }
  if {[dict size $nets] == 0} { fail "$file lists no net" }
  return $nets
}

# master, location, orientation and status of every instance, by name
proc placement_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

proc add_supply_connections {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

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

proc via_of {shape} {
  expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}
}

# shapes of a net's wires and special wires as {layer x0 y0 x1 y1}, via cuts included
proc net_shapes {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      lassign [$shape getViaXY] x y
      foreach box [[via_of $shape] getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        lappend rects [list [[$cut getTechLayer] getName] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
          [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
      }
    }
  }
  return $rects
}

proc rect_gap {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b layer bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0 - $bx1, $bx0 - $ax1))}]
  set dy [expr {max(0, max($ay0 - $by1, $by0 - $ay1))}]
  expr {$dx == 0 || $dy == 0 ? $dx + $dy : hypot($dx, $dy)}
}

# the spacing that the non-default rules of the clock nets ask of the changed nets' metal
proc check_rule_spacing {changed} {
  set block [ord::get_db_block]
  set changed_rects {}
  dict for {name kind} $changed {
    foreach rect [net_shapes [$block findNet $name]] { lappend changed_rects [list $name {*}$rect] }
  }
  set faults {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]]} { continue }
    foreach rect [net_shapes $net] {
      set layer [[ord::get_db_tech] findLayer [lindex $rect 0]]
      if {[$layer getType] ne "ROUTING"} { continue }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} { continue }
      set spacing [$layer_rule getSpacing]
      foreach other $changed_rects {
        if {[lindex $other 1] ne [lindex $rect 0]} { continue }
        set gap [rect_gap $rect [lrange $other 1 end]]
        if {$gap < $spacing} {
          lappend faults "[lindex $other 0] [format %.0f $gap] nm from [$net getName] on [lindex $rect 0] at [lrange $rect 1 end], [$rule getName] asks $spacing"
        }
      }
    }
  }
  puts "rule spacing: [llength $faults] faults"
  foreach fault [lrange $faults 0 9] { puts "  $fault" }
  return [llength $faults]
}

# spare map
# name -> group function master x y, and each group's ties by level
proc read_spare_map {file} {
  set channel [open $file]
  set header [split [gets $channel] ,]
  set columns [list [lsearch $header name] [lsearch $header group] [lsearch $header function] \
    [lsearch $header master] [lsearch $header x_um] [lsearch $header y_um]]
  if {-1 in $columns} { fail "$file has no column name, group, function, master, x_um or y_um" }
  set spares {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} { continue }
    set fields [split $line ,]
    dict set spares [lindex $fields [lindex $columns 0]] [lmap column [lrange $columns 1 end] { lindex $fields $column }]
  }
  close $channel
  if {[dict size $spares] == 0} { fail "$file lists no spare cell" }
  return $spares
}

# pin access
# a pin is reached by a V1 cut on one of the M2 tracks that cross its M1 shapes; an access
# point is taken when the cut, its M2 landing stretched to the least M2 length, or a V2 cut
# there comes within the layer's spacing of a held shape
proc m2_track_offsets {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M2]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set offsets {}
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $layer} { continue }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      set offset [expr {$origin % $row_height}]
      # the track on the row edge lies under the supply rails
      if {$offset != 0 && $offset ni $offsets} { lappend offsets $offset }
    }
  }
  if {[llength $offsets] == 0} { fail "no M2 tracks in the layout" }
  list $row_height [lsort -integer $offsets]
}

# M2, V1 and V2 shapes of every net in bins of 2 um, read once a session
set held_bin 2000
proc held_index {} {
  if {[info exists ::held_bins]} { return }
  set ::held_bins {}
  foreach net [[ord::get_db_block] getNets] {
    foreach rect [net_shapes $net] {
      lassign $rect layer a b c d
      if {$layer ni {M2 V1 V2}} { continue }
      for {set i [expr {$a / $::held_bin}]} {$i <= $c / $::held_bin} {incr i} {
        for {set j [expr {$b / $::held_bin}]} {$j <= $d / $::held_bin} {incr j} {
          dict lappend ::held_bins "$i $j" [list [$net getName] {*}$rect]
        }
      }
    }
  }
}

proc held_shapes_near {box skip} {
  held_index
  lassign $box x0 y0 x1 y1
  set held {}
  for {set i [expr {$x0 / $::held_bin}]} {$i <= $x1 / $::held_bin} {incr i} {
    for {set j [expr {$y0 / $::held_bin}]} {$j <= $y1 / $::held_bin} {incr j} {
      if {![dict exists $::held_bins "$i $j"]} { continue }
      foreach shape [dict get $::held_bins "$i $j"] {
        lassign $shape name layer a b c d
        if {$name in $skip || $c < $x0 || $a > $x1 || $d < $y0 || $b > $y1} { continue }
        lappend held $shape
      }
    }
  }
  lsort -unique $held
}

# free access points of each pin, and the held nets that take the others
proc pin_access {inst pins skip} {
  lassign [m2_track_offsets] row_height offsets
  set margin 200
  lassign [box_of $inst] x0 y0 x1 y1
  set held [held_shapes_near [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $skip]
  set transform [$inst getTransform]
  set result {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set points {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M1"} { continue }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set base [expr {[$rect yMin] - [$rect yMin] % $row_height}]
        for {set row $base} {$row < [$rect yMax]} {incr row $row_height} {
          foreach offset $offsets {
            set y [expr {$row + $offset}]
            if {$y - 9 >= [$rect yMin] && $y + 9 <= [$rect yMax] && [$rect dx] >= 18} { lappend points [list $x $y] }
            if {[$rect dx] > [$rect dy] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
              for {set px [expr {[$rect xMin] + 9}]} {$px <= [$rect xMax] - 9} {incr px 36} { lappend points [list $px $y] }
            }
          }
        }
      }
    }
    set free 0
    set blockers {}
    foreach point [lsort -unique $points] {
      lassign $point x y
      set windows [list \
        M2 [list [expr {$x - 19}] [expr {$y - 9}] [expr {$x + 19}] [expr {$y + 9}]] 18 \
        V1 [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] 18 \
        V2 [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] 18]
      set taken {}
      foreach shape $held {
        set name [lindex $shape 0]
        foreach {layer window spacing} $windows {
          if {[lindex $shape 1] ne $layer} { continue }
          if {[rect_gap [list $layer {*}$window] [lrange $shape 1 end]] < $spacing} { lappend taken "$name $layer" }
        }
      }
      if {[llength $taken] == 0} { incr free } else { lappend blockers {*}$taken }
    }
    dict set result $pin [list $free [llength [lsort -unique $points]] [lsort -unique $blockers]]
  }
  return $result
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc centre_of {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# routing of nets in a DEF, as their statements: a layer, points, patches and a via at the end
proc def_routing {file names} {
  set lines [read_lines $file]
  set first [lsearch -regexp $lines {^NETS \d+ ;$}]
  set last [lsearch -exact $lines "END NETS"]
  if {$first < 0 || $last < $first} { fail "$file has no NETS section" }
  set entries {}
  foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    if {[regexp {^    - (\S+)} $line -> name]} { set current $name }
    if {[info exists current] && $current in $names} { dict append entries $current " [string trim $line]" }
  }
  set routing {}
  foreach name $names {
    if {![dict exists $entries $name]} { fail "$name is not in $file" }
    set text [string trimright [dict get $entries $name] " ;"]
    set statements {}
    if {[set start [string first "+ ROUTED " $text]] >= 0} {
      foreach statement [split [regsub -all { NEW } [string range $text [expr {$start + 9}] end] "\n"] \n] {
        lappend statements [string trim $statement]
      }
    }
    dict set routing $name $statements
  }
  return $routing
}

proc find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via ne "NULL"} { return [list addTechVia $via] }
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} { return [list addVia $via] }
  fail "no via $name"
}

# DEF routing statements into a net's wire, which replaces the one it had
proc encode_wire {net statements} {
  set tech [ord::get_db_tech]
  set name [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength $statements] == 0} { return }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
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

# routing level of a layer, or of the upper layer of a via
proc routing_level {name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} { return [$layer getRoutingLevel] }
  lassign [find_via $name] method via
  [$via getTopLayer] getRoutingLevel
}

# statements split at the top layer of the change: those below it, and the shapes above it,
# with a via up from a lower statement as a statement of its own at that statement's last point
proc split_statements {statements top_level} {
  set lower {}
  set upper {}
  foreach statement $statements {
    set tokens [regsub -all {[()]} $statement " "]
    if {[routing_level [lindex $tokens 0]] > $top_level} {
      lappend upper $statement
      continue
    }
    set last [lindex $tokens end]
    if {[regexp {^[A-Za-z]} $last] && [llength $tokens] > 1 && [routing_level $last] > $top_level} {
      set points [lrange $tokens 1 end-1]
      set x ""
      set y ""
      foreach {next_x next_y} $points {
        if {$next_x eq "RECT"} { break }
        if {$next_x ne "*"} { set x $next_x }
        if {$next_y ne "*"} { set y $next_y }
      }
      lappend upper "[lindex $tokens 0] ( $x $y ) $last"
      set statement [string trim [string range $statement 0 [expr {[string last $last $statement] - 1}]]]
      if {[llength [regsub -all {[()]} $statement " "]] <= 3} { continue }
    }
    lappend lower $statement
  }
  list $lower $upper
}
