source [file join [file dirname [info script]] settings.tcl]
# a speed grade's settings go over the release's
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }

set_thread_count $::env(THREADS)
file mkdir $results_dir $reports_dir
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks_cluster.tcl]

# one corner, or a list of {name corner} pairs for timing and repair at several
proc read_libraries {{corners ""}} {
  read_lef $::tech_lef
  foreach flavour [netlist_flavours] {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::tile_lef
  if {$corners eq ""} {
    foreach flavour [netlist_flavours] {
      foreach lib [liberty_files $flavour $::liberty_corner] { read_liberty $lib }
    }
    read_liberty $::tile_liberty_dir/$::tile_cell\_$::liberty_corner.lib
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach flavour [netlist_flavours] {
      foreach lib [liberty_files $flavour $corner] { read_liberty -corner $name $lib }
    }
    read_liberty -corner $name $::tile_liberty_dir/$::tile_cell\_$corner.lib
  }
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
  set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
}

# nets of the clock network, from the clock ports through buffers and inverters to the
# registers and tile pins, are typed as clock nets, since only those take the clock wires'
# parasitics and buffers inserted by hand leave their nets typed as signals
proc type_clock_nets {} {
  set block [ord::get_db_block]
  set typed 0
  set front {}
  foreach port {clk pclk} { lappend front [[$block findBTerm $port] getNet] }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr typed
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $typed
}

proc load_stage {name {corners ""}} {
  read_libraries $corners
  read_db $::results_dir/$name.odb
  read_constraints
  set_wire_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal M2-$::top_routing_layer -clock M2-$::top_routing_layer
}

proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_cell} { lappend found $inst }
  }
  return $found
}

# instances whose names match any of the patterns, a unit being the start of a name
proc unit_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern/* $name] || [string match $pattern.* $name] || [string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the inverters and buffers that a cell drives, and those that they drive in turn
proc followers {inst} {
  set found {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$other getMaster] getName]] && $other ni $found} {
            lappend next $other
            lappend found $other
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# registers that sit in the channel, with the inverters and buffers between them and the tiles
proc channel_cells {} {
  set found {}
  foreach inst [unit_instances $::channel_registers] { lappend found $inst {*}[followers $inst] }
  return $found
}

# cells that the repairs and the tree add join the strip that they were put in, or the
# nearest strip when they were put on a tile and no nearer to the channel, because the
# legalizer keeps every cell out of a strip that is not its own and would push them into
# the channel
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set tile_boxes [lmap tile [tiles] { $tile getBBox }]
  set channel_bottom 0
  set channel_top [[$block getDieArea] yMax]
  foreach tile [tiles] {
    if {[$tile getOrient] eq "MX"} {
      set channel_bottom [expr {max($channel_bottom, [[$tile getBBox] yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [[$tile getBBox] yMin])}]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK" || [$inst isFixed]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_tile 0
    foreach tile_box $tile_boxes {
      if {$x > [$tile_box xMin] && $x < [$tile_box xMax] && $y > [$tile_box yMin] && $y < [$tile_box yMax]} { set on_tile 1 }
    }
    set best ""
    set best_gap [expr {$on_tile ? min(abs($y - $channel_bottom), abs($y - $channel_top)) : 1}]
    foreach group [$block getGroups] {
      set region [lindex [[$group getRegion] getBoundaries] 0]
      set gap [expr {max([$region xMin] - $x, $x - [$region xMax], 0) + max([$region yMin] - $y, $y - [$region yMax], 0)}]
      if {$gap < $best_gap} {
        set best $group
        set best_gap $gap
        set best_region $region
      }
    }
    if {$best eq ""} { continue }
    $best addInst $inst
    if {$best_gap > 0} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {min(max([$box xMin], [$best_region xMin]), [$best_region xMax] - $width)}]
      set new_y [expr {min(max([$box yMin], [$best_region yMin]), [$best_region yMax] - $height)}]
      $inst setLocation $new_x $new_y
    }
    incr adopted
  }
  puts "$adopted new cells joined their strips"
}


# the constraints read again on the present parasitics, so that the port budgets count
# from the register that sign-off takes; a load set after the parasitics needs them again
proc read_constraints_again {parasitics} {
  read_constraints
  set_propagated_clock [all_clocks]
  if {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    estimate_parasitics -$parasitics
  }
}

# setup and hold of the gate-state and source inputs, and the hold cells behind them
proc report_port_inputs {name} {
  set block [ord::get_db_block]
  set ports [get_ports $::capture_inputs]
  set hold_cells 0
  set padded 0
  set most 0
  foreach port $ports {
    set count 0
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} { continue }
        if {[string match HB* $master] || [string match hold* [$inst getName]]} { incr count }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    incr hold_cells $count
    if {$count > 0} { incr padded }
    set most [expr {max($most, $count)}]
  }
  set line [format "port inputs %d: hold cells %d on %d of them, at most %d on one" [llength $ports] $hold_cells $padded $most]
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -from $ports -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no $side path from the port inputs at $corner" }
    set path [lindex $paths 0]
    append line [format ", %s %s %+.1f ps at %s" [dict get {max setup min hold} $side] $corner \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  set channel [open $::reports_dir/$name.port_inputs.rpt w]
  puts $channel $line
  close $channel
  puts $line
}
