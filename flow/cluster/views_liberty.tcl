source [file join [file dirname [info script]] common.tcl]

# one corner a session, since a view written with several loaded gets the slow clock-to-output
set liberty_corner $::env(VIEW_CORNER)

# no driving cells, or the one on clk is counted into every arc of the view
set ::SDC_DRIVERS 0

set ::clock_tree_built 1
load_stage 8_eco
set_propagated_clock [all_clocks]
read_spef $results_dir/8_eco.spef
file mkdir $::env(VIEWS_DIR)

write_timing_model -library_name ${design}_$liberty_corner -cell_name $design $::env(VIEWS_DIR)/${design}_$liberty_corner.lib

# reset inputs
# for each clock that a reset input reaches, the arc is moved by what the latency of its
# capture registers adds to the worst path's slack
proc reset_arc_shifts {port} {
  set needed {}
  set credited {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set latency [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
    set slack [get_property $path slack]
    if {![dict exists $needed $clock] || -$slack > [dict get $needed $clock]} { dict set needed $clock [expr {-$slack}] }
    if {![dict exists $credited $clock] || -$slack - $latency > [dict get $credited $clock]} {
      dict set credited $clock [expr {-$slack - $latency}]
    }
  }
  set shifts {}
  dict for {clock value} $needed { dict set shifts $clock [expr {$value - [dict get $credited $clock]}] }
  return $shifts
}

# the end of the group whose brace follows start
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  fail "a group of the view has no end"
}

# every number of a setup arc's tables moves by the shift of its related clock
proc shift_setup_arcs {text port shifts} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { fail "the view has no pin $port" }
  set end [group_end $text $start]
  set moved 0
  set position $start
  while {[set group [string first "timing() \{" $text $position]] >= 0 && $group < $end} {
    set group_last [group_end $text $group]
    set body [string range $text $group $group_last]
    set position [expr {$group_last + 1}]
    if {![regexp {related_pin : "([^"]+)";\s*timing_type : (setup_rising|recovery_rising);} $body -> clock]} { continue }
    if {![dict exists $shifts $clock]} { fail "$port has an arc to $clock, which no path from it reaches" }
    foreach span [lreverse [regexp -all -inline -indices {values\([^)]*\)} $body]] {
      set values [string range $body {*}$span]
      foreach number [lreverse [regexp -all -inline -indices -- {-?[0-9.]+(?:e[-+]?[0-9]+)?} $values]] {
        set value [format %.2f [expr {[string range $values {*}$number] + [dict get $shifts $clock]}]]
        set values [string replace $values {*}$number $value]
      }
      set body [string replace $body {*}$span $values]
    }
    set text [string replace $text $group $group_last $body]
    set growth [expr {[string length $body] - ($group_last - $group + 1)}]
    incr end $growth
    incr position $growth
    incr moved
  }
  if {$moved == 0} { fail "the view has no setup arc at $port" }
  puts "reset arcs: $moved at $port moved by [join [lmap {clock shift} $shifts {format "%s %+.1f ps" $clock $shift}] {, }]"
  return $text
}

if {[llength $bounded_reset_inputs] > 0} {
  set view_file $::env(VIEWS_DIR)/${design}_$liberty_corner.lib
  set text [read [set channel [open $view_file]]]
  close $channel
  foreach port $bounded_reset_inputs { set text [shift_setup_arcs $text $port [reset_arc_shifts $port]] }
  set channel [open $view_file w]
  puts -nonewline $channel $text
  close $channel
}
