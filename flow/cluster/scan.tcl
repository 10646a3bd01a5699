source [file join [file dirname [info script]] .. scan.tcl]

# the port and polarity that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [list [[lindex $ports 0] getName] $inversions] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { break }
    set type [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $type]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $type]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $type]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

# the cell that drives a pin's net, seen through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [scan_distance $from $to]}]
  }
  return $length
}

# flops in bands across the long side of a strip, each band crossed the other way from the last
proc sweep {flops axis reverse} {
  set band [expr {round($::scan_band_width * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$axis eq "x"} { lassign [list $x $y] along across } else { lassign [list $y $x] along across }
    set index [expr {$along / $band}]
    if {$reverse} { set index [expr {-$index}] }
    lappend keyed [list $flop $index [expr {$index % 2 ? -$across : $across}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}

# ways through a strip: straight from either end, or down one half and back along the other
proc strip_ways {flops box} {
  lassign $box x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
  set middle [expr {$axis eq "x" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  set low {}
  set high {}
  foreach flop $flops {
    if {[lindex $flop [expr {$axis eq "x" ? 2 : 1}]] < $middle} { lappend low $flop } else { lappend high $flop }
  }
  set ways {}
  foreach reverse {0 1} {
    lappend ways [sweep $flops $axis $reverse]
    lappend ways [concat [sweep $low $axis $reverse] [sweep $high $axis [expr {!$reverse}]]]
    lappend ways [concat [sweep $high $axis $reverse] [sweep $low $axis [expr {!$reverse}]]]
  }
  lmap way $ways {
    set points [lmap flop $way { lrange $flop 1 2 }]
    list $way [path_length $points] [lindex $points 0] [lindex $points end]
  }
}

proc port_centre {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} { fail "no placed port $name" }
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the order of one chain from its scan input to its scan output
# the strips are taken in turn, each by the way that gives the shortest chain, and the flops
# outside the strips go where they lengthen it least
proc chain_order {flops start end} {
  set block [ord::get_db_block]
  set by_strip {}
  set loose {}
  foreach flop $flops {
    set group [[lindex $flop 0] getGroup]
    set strip [expr {$group eq "NULL" ? "" : [$group getName]}]
    if {$strip in $::scan_strip_order} { dict lappend by_strip $strip $flop } else { lappend loose $flop }
  }

  set best [list [list 0 $start {}]]
  foreach strip $::scan_strip_order {
    if {![dict exists $by_strip $strip]} { continue }
    set box [lindex [[[$block findGroup $strip] getRegion] getBoundaries] 0]
    set ways [strip_ways [dict get $by_strip $strip] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set next {}
    foreach way $ways {
      lassign $way order length first last
      set chosen ""
      foreach entry $best {
        lassign $entry cost point sequence
        set total [expr {$cost + [scan_distance $point $first] + $length}]
        if {$chosen eq "" || $total < [lindex $chosen 0]} { set chosen [list $total $last [concat $sequence $order]] }
      }
      lappend next $chosen
    }
    set best $next
  }
  set chosen ""
  foreach entry $best {
    lassign $entry cost point sequence
    set total [expr {$cost + [scan_distance $point $end]}]
    if {$chosen eq "" || $total < [lindex $chosen 0]} { set chosen [list $total $sequence] }
  }
  set sequence [lindex $chosen 1]

  foreach flop $loose {
    set point [lrange $flop 1 2]
    set points [concat [list $start] [lmap entry $sequence { lrange $entry 1 2 }] [list $end]]
    set position 0
    set added ""
    for {set k 0} {$k < [llength $points] - 1} {incr k} {
      set from [lindex $points $k]
      set to [lindex $points [expr {$k + 1}]]
      set cost [expr {[scan_distance $from $point] + [scan_distance $point $to] - [scan_distance $from $to]}]
      if {$added eq "" || $cost < $added} { set added $cost; set position $k }
    }
    set sequence [linsert $sequence $position $flop]
  }
  lmap flop $sequence { lindex $flop 0 }
}


# the cluster's own chains, stitched by placement
proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # clock of every register of the top
  set domain {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { fail "the clock of [$inst getName] comes from no clock port" }
    lassign $source port inversions
    if {$inversions % 2} { fail "[$inst getName] is clocked on the falling edge of $port" }
    dict set domain $inst $port
    if {[string match SDFH* [$master getName]]} { lappend flops $inst }
  }

  # first stages of the synchronizers
  # a flop whose input comes straight from a register of the other clock
  set first_stages {}
  foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      lappend first_stages $inst
    }
  }
  puts "[llength $first_stages] synchronizer first stages kept off the chain ends: [lmap inst $first_stages { $inst getName }]"

  set chained 0
  dict for {chain clock} $::scan_chain_clocks {
    set members {}
    foreach inst $flops {
      if {[dict get $domain $inst] ne $clock} { continue }
      set box [$inst getBBox]
      lappend members [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $members] == 0} { fail "no scan flop on $clock for chain $chain" }
    set scan_in_name "scan_in\[$chain\]"
    set scan_out_name "scan_out\[$chain\]"
    set order [chain_order $members [port_centre $scan_in_name] [port_centre $scan_out_name]]

    # the last flop feeds the lockup latch and the port, so it is no synchronizer's first stage
    for {set k [expr {[llength $order] - 1}]} {$k >= 0 && [lindex $order $k] in $first_stages} {incr k -1} {}
    if {$k < 0} { fail "chain $chain holds only synchronizer first stages" }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    set scan_in [$block findBTerm $scan_in_name]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in_name]
      $scan_in connect $previous
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [net_of $inst QN]
    }

    # lockup latch ahead of the scan output, in place of the tie of the netlist
    # it goes into the strip beside the port, so that the long way from a chain's last flop is a
    # data net, which the repairs buffer; the tree of pclk reaches across the cluster for it
    set scan_out [$block findBTerm $scan_out_name]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_unread $old_net }
    set out_net [$block findNet $scan_out_name]
    if {$out_net eq "NULL"} { set out_net [odb::dbNet_create $block $scan_out_name] }
    $scan_out connect $out_net
    set last [lindex $order end]
    set lockup [odb::dbInst_create $block [$db findMaster $::lockup_cell] "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm Q] connect $out_net
    set width [[$lockup getMaster] getWidth]
    set height [[$lockup getMaster] getHeight]
    lassign [port_centre $scan_out_name] x y
    set nearest ""
    foreach group [$block getGroups] {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $group
        set nearest_gap $gap
      }
    }
    if {$nearest eq ""} { fail "no strip for the lockup latch of chain $chain" }
    set box [lindex [[$nearest getRegion] getBoundaries] 0]
    $lockup setLocation [expr {max([$box xMin], min($x, [$box xMax] - $width))}] \
      [expr {max([$box yMin], min($y, [$box yMax] - $height))}]
    $nearest addInst $lockup
    $lockup setPlacementStatus PLACED
    incr chained [llength $order]
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$last getName]"
  }
  if {$chained != [llength $flops]} { fail "[expr {[llength $flops] - $chained}] scan flops are on no chain's clock" }

  global_connect
  check_supplies
}
