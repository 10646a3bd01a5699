# spare cells, named spare_<group>_<function> so that scripts find them by query

proc spare_master {base} {
  set name ${base}_ASAP7_75t_$::spare_flavour
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no cell $name for the spares" }
  return $master
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# one group's cells
# every gate input goes to the group's own tie of the level that its settings give and every
# output stays open; the flip-flops take the tie low on D and the given clock, and the scan
# flip-flop's SI and QN are left to the stitching
proc create_spare_group {group clock_net with_scan_flop with_reset_flops} {
  set block [ord::get_db_block]
  set cells {}
  set ties {}
  foreach {function base} $::spare_ties {
    set level [expr {$function eq "tiehi" ? "high" : "low"}]
    set tie [odb::dbInst_create $block [spare_master $base] spare_${group}_$function]
    set net [odb::dbNet_create $block spare_${group}_$level]
    [lindex [signal_iterms $tie output] 0] connect $net
    dict set ties $level $net
    lappend cells $tie
  }

  dict for {function entry} $::spare_gates {
    lassign $entry base level
    set gate [odb::dbInst_create $block [spare_master $base] spare_${group}_$function]
    foreach iterm [signal_iterms $gate input] { $iterm connect [dict get $ties $level] }
    lappend cells $gate
  }
  set gates $cells

  if {$with_scan_flop} {
    lassign $::spare_scan_flop function base
    set flop [odb::dbInst_create $block [spare_master $base] spare_${group}_$function]
    [$flop findITerm D] connect [dict get $ties low]
    [$flop findITerm SE] connect [scan_enable_net]
    [$flop findITerm CLK] connect $clock_net
    lappend cells $flop
  }
  if {$with_reset_flops} {
    foreach {function base} $::spare_reset_flops {
      set flop [odb::dbInst_create $block [spare_master $base] spare_${group}_$function]
      [$flop findITerm D] connect [dict get $ties low]
      [$flop findITerm SETN] connect [dict get $ties high]
      [$flop findITerm RESETN] connect [dict get $ties high]
      [$flop findITerm CLK] connect $clock_net
      lappend cells $flop
    }
  }

  # the flip-flops stay free, since the tree builder stops at a dont_touch sink
  set_dont_touch [get_cells [lmap inst $gates { $inst getName }]]
  set_dont_touch [get_nets [lmap net [dict values $ties] { $net getName }]]
  return $cells
}

# legal sites at a grid point
# the cells go into the two rows nearest the point, split by width, and each row's share is
# laid from west to east, stepping over the fixed cells, so that it stays centred on the point
proc place_spare_group {cells x y} {
  set block [ord::get_db_block]
  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set shares [list {} {}]
  set width 0
  foreach inst $cells {
    set share [expr {2 * $width + [[$inst getMaster] getWidth] > $total ? 1 : 0}]
    lset shares $share [concat [lindex $shares $share] [list $inst]]
    incr width [[$inst getMaster] getWidth]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    }
  }
  set rows [lsort -integer -index 1 $rows]
  set used {}
  foreach share $shares {
    if {[llength $share] == 0} { continue }
    set placed 0
    foreach entry $rows {
      set row [lindex $entry 0]
      if {$row in $used} { continue }
      set positions [lay_spare_row $share $row $x]
      if {$positions eq ""} { continue }
      set box [$row getBBox]
      foreach inst $share position $positions {
        $inst setOrient [$row getOrient]
        $inst setLocation $position [$box yMin]
        $inst setPlacementStatus LOCKED
      }
      lappend used $row
      set placed 1
      break
    }
    if {!$placed} { fail "no room for the spares of [[lindex $share 0] getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um" }
  }
}

# places of a row's share, centred on x within a site, or none where the row has no room
proc lay_spare_row {share row x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { continue }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} { continue }
    lappend blocked [list [$cell xMin] [$cell xMax]]
  }
  set width 0
  foreach inst $share { incr width [[$inst getMaster] getWidth] }
  set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set positions {}
    set cursor $start
    foreach inst $share {
      set cell_width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $blocked {
          if {$cursor < [lindex $span 1] && $cursor + $cell_width > [lindex $span 0]} {
            set cursor [expr {[$box xMin] + int(ceil(double([lindex $span 1] - [$box xMin]) / $site)) * $site}]
            set moved 1
          }
        }
      }
      if {$cursor < [$box xMin] || $cursor + $cell_width > [$box xMax]} { return "" }
      lappend positions $cursor
      incr cursor $cell_width
    }
    set shift [expr {round(($x - ([lindex $positions 0] + $cursor) / 2.0) / $site) * $site}]
    if {$shift == 0} { break }
    incr start $shift
  }
  return $positions
}
