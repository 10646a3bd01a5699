source [file join [file dirname [info script]] settings.tcl]
# a speed grade's settings go over the release's
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }

set_thread_count $::env(THREADS)

# options that only the layout tool of tools/ takes
set clock_tree_options {}
set design_repair_options {}
source [file join [file dirname [info script]] .. .. tools layout_hooks_tile.tcl]

file mkdir $results_dir $reports_dir
source [file join [file dirname [info script]] .. common.tcl]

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

