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

# unmatched objects
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::sdc_file]
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    fail "constraints name objects that do not exist: [join $unmatched {; }]"
  }
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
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
  define_process_corner -ext_model_index 0 X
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

proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
