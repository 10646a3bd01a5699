source [file join [file dirname [info script]] .. tile common.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks_eco.tcl]

set release_dir $::env(RELEASE_DIR)
set eco_prefix eco1
set fill_prefix ${eco_prefix}_fill_

# the cone names objects as the Verilog netlist does, the database with escaped brackets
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

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# location, orientation and status of every instance, by name
proc placement_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

proc moved_instances {start names} {
  set now [placement_table]
  set moved {}
  foreach name $names {
    if {![dict exists $now $name]} {
      lappend moved "$name (gone)"
    } elseif {[lrange [dict get $now $name] 0 2] ne [lrange [dict get $start $name] 0 2]} {
      lappend moved "$name ([lrange [dict get $start $name] 0 2] -> [lrange [dict get $now $name] 0 2])"
    }
  }
  return $moved
}

proc add_supply_connections {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# metal of a net's wires as {layer x0 y0 x1 y1}, via cuts left out
proc wire_rects {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set rects {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} { continue }
      lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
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
  dict for {name kind} $changed { lappend changed_rects {*}[lmap rect [wire_rects [$block findNet $name]] {list $name {*}$rect}] }
  set faults {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]]} { continue }
    foreach rect [wire_rects $net] {
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer [lindex $rect 0]]]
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
