source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

# options that only the layout tool of tools/ takes
set clock_tree_options {}
set design_repair_options {}
source [file join [file dirname [info script]] .. .. tools layout_hooks_tile.tcl]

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
  if {"R" ni $flavours} { lappend flavours R }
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
  if {$corners ne ""} { define_corners {*}[dict keys $corners] }
  foreach flavour [netlist_flavours] {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    if {$corners eq ""} {
      foreach lib [liberty_files $flavour $::liberty_corner] { read_liberty $lib }
    }
    dict for {name corner} $corners {
      foreach lib [liberty_files $flavour $corner] { read_liberty -corner $name $lib }
    }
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

# module of each hierarchical instance
proc module_instances {} {
  set text [read [set channel [open $::netlist_file]]]
  close $channel
  set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*\(} $text]
  set names {}
  foreach {match name} $modules { lappend names $name }
  set children {}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> current]} { continue }
    if {[regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(} $line -> master instance]} {
      if {$master in $names} { dict lappend children $current [list $master [string trimleft [string trim $instance] \\]] }
    }
  }
  set found {}
  set pending [list [list $::design ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module path
    set pending [lrange $pending 1 end]
    if {![dict exists $children $module]} { continue }
    foreach child [dict get $children $module] {
      lassign $child master instance
      set full [expr {$path eq "" ? $instance : "$path/$instance"}]
      lappend found [list [regsub {\$.*$} $master ""] [string map {[ \\[ ] \\]} $full]]
      lappend pending [list $master $full]
    }
  }
  return $found
}
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
  set_wire_rc -clock -layers {M4 M5 M6}
}

proc load_stage {name {corners ""}} {
  read_libraries $corners
  read_db $::results_dir/$name.odb
  read_constraints
  set_wire_parasitics
  set_dont_use $::dont_use_cells
  set_timing_derate -early [expr {1 - $::ocv_derate}]
  set_timing_derate -late [expr {1 + $::ocv_derate}]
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

# scan inputs are exempt until the chains are stitched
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

# arrival at a register clock pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# register clock pins by placement guide, the unguided ones under free
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set group [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getGroup]
    dict lappend sinks [expr {$group eq "NULL" ? "free" : [$group getName]}] $pin
  }
  foreach latch [all_registers -level_sensitive -clock_pins] {
    dict lappend sinks latches $latch
  }
  return $sinks
}

proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# insertion and skew of the tree, and where the port branch sits against the mean
proc report_clock_tree {name} {
  set sinks [clock_sinks]
  set registers {}
  set ports {}
  dict for {group pins} $sinks {
    if {$group ne "latches"} { lappend registers {*}$pins }
    if {$group in $::port_groups} { lappend ports {*}$pins }
  }
  set lines {}
  foreach corner [dict keys $::timing_corners] {
    lassign [arrival_spread $registers $corner] mean early late
    lappend lines [format "clock %-4s insertion mean %5.1f  min %5.1f  max %5.1f  skew %5.1f ps" $corner $mean $early $late [expr {$late - $early}]]
    lassign [arrival_spread $ports $corner] port_mean port_early port_late
    lappend lines [format "clock %-4s port branch %+5.1f to %+5.1f ps from the mean, its own mean %+5.1f" $corner \
      [expr {$port_early - $mean}] [expr {$port_late - $mean}] [expr {$port_mean - $mean}]]
    dict for {group pins} $sinks {
      lassign [arrival_spread $pins $corner] group_mean group_early group_late
      lappend lines [format "  %-4s %-11s %5d sinks  mean %5.1f  min %5.1f  max %5.1f" $corner $group [llength $pins] $group_mean $group_early $group_late]
    }
  }
  set channel [open $::reports_dir/$name.clock.rpt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines { if {[string match clock* $line]} { puts $line } }
}

# worst setup and hold slack at each corner
proc report_corners {name} {
  set lines {}
  foreach corner [dict keys $::timing_corners] {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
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
