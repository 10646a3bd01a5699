source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
file mkdir $results_dir $reports_dir

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc netlist_flavours {} {
  set text [read [set channel [open $::netlist_file]]]
  close $channel
  set flavours {}
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} $text] {
    if {$flavour ni $flavours} { lappend flavours $flavour }
  }
  foreach flavour {R L} {
    if {$flavour ni $flavours} { lappend flavours $flavour }
  }
  return $flavours
}

proc liberty_files {flavour corner} {
  set files {}
  foreach group $::liberty_groups {
    lassign [split $group :] part release
    lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_${release}.lib*]
  }
  return $files
}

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

# unmatched objects
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::sdc_file]
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    fail "constraints name objects that do not exist: [join $unmatched {; }]"
  }
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
  set_wire_rc -clock -layers {M4 M5 M6}
}

proc load_stage {name {corners ""}} {
  read_libraries $corners
  read_db $::results_dir/$name.odb
  read_constraints
  set_wire_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal M2-$::top_routing_layer -clock M2-$::top_routing_layer
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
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

# every supply pin on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    fail "[llength $open] supply pins are not on their supply net, first [lrange $open 0 4]"
  }
}

proc check_constrained {{exempt ""}} {
  tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  set faults {}
  set listed 0
  foreach line [split $setup_log \n] {
    if {[string match Warning:* $line]} {
      if {$listed == 0 && [info exists warning]} { lappend faults $warning }
      set warning $line
      set listed 0
    } elseif {[info exists warning] && [regexp {^\s+(\S+)} $line -> item]} {
      incr listed
      if {$exempt eq "" || ![string match $exempt $item]} { lappend faults "$warning $item" }
    }
  }
  if {$listed == 0 && [info exists warning]} { lappend faults $warning }
  if {[llength $faults] > 0} {
    fail "check_setup: [lindex $faults 0] ([llength $faults] items)"
  }
}

proc check_legal {} {
  tee -variable placement_log [list check_placement -verbose -report_file_name $::reports_dir/check_placement.rpt]
  if {[regexp -nocase -line {^.*(violation|fail|error|overlap).*$} $placement_log line]} {
    fail "check_placement: $line"
  }
}

proc report_setup {name} {
  set report $::reports_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count $::report_path_count -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay max -group_path_count 200 -format end >> $report
  report_tns >> $report
  report_wns >> $report
  report_wns
  report_tns
  puts "worst paths"
  foreach path [find_timing_paths -path_delay max -group_path_count $::report_path_count -sort_by_slack] {
    puts [format "  %8.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc report_area {name} {
  report_design_area
  report_design_area > $::reports_dir/$name.area.rpt
}

# worst setup and hold slack at each corner
proc report_corners {name} {
  set lines {}
  foreach corner [dict keys $::timing_corners] {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      lappend lines [format "%s %s slack %s ps" $label $corner $slack]
    }
  }
  set channel [open $::reports_dir/$name.corners.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# the router's patches are dropped by extraction, so a stage is saved before this
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/$name.spef
  read_spef $::results_dir/$name.spef
}

# fill in the threshold of the cells beside it, so that each implant stays whole
proc place_fill {} {
  set masters {}
  foreach flavour [netlist_flavours] {
    foreach cell $::fill_cells { lappend masters ${cell}_ASAP7_75t_$flavour }
  }
  filler_placement $masters
  global_connect
}

proc check_router_drc {name} {
  set report $::reports_dir/${name}_drc.rpt
  drt::check_drc -output_file $report
  set markers [regexp -all -line {^\s*violation type} [read [set channel [open $report]]]]
  close $channel
  puts "drc markers $markers"
  if {$markers > 0} { fail "$markers router DRC markers, see $report" }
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

