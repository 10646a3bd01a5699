source [file join [file dirname [info script]] common.tcl]

read_libraries $timing_corners
read_db $release_dir/$release_stage.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set spares [read_spare_map $spare_map_file]
set start [placement_table]

set guarded {}
dict for {name entry} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "spare $name of $spare_map_file is not in the layout" }
  if {[$inst isDoNotTouch]} { lappend guarded $name }
}

# what the change file does, recorded as it goes
set touched {}
set new_nets {}
set used {}
set tie_nets {}
set choices {}
set edits {}
set opened {}

proc note_net {net kind} {
  set name [$net getName]
  if {[dict exists $::new_nets $name]} { return }
  set before [expr {[dict exists $::touched $name] ? [dict get $::touched $name] : $kind}]
  dict set ::touched $name [expr {$before eq $kind ? $kind : "rewired"}]
}

# the spare gates' tie nets carry dont_touch, which refuses every edit of their pins
proc open_tie_net {net} {
  if {![$net isDoNotTouch]} { return }
  $net setDoNotTouch 0
  if {[$net getName] ni $::tie_nets} { lappend ::tie_nets [$net getName] }
}

proc edited_inst {name} {
  set inst [database_object Inst $name]
  if {[$inst isDoNotTouch]} { fail "$name carries dont_touch: a spare is taken by the query 'spare', never by name" }
  return $inst
}

proc disconnect {inst_name pin} {
  set iterm [[edited_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "$inst_name/$pin is open already" }
  open_tie_net $net
  if {[$iterm isOutputSignal]} { lappend ::opened "$inst_name [[[$iterm getInst] getMaster] getName] (output $pin taken off [$net getName])" }
  $iterm disconnect
  note_net $net lost
  lappend ::edits "disconnect $inst_name/$pin from [$net getName]"
}

proc connect {inst_name pin net_name} {
  set iterm [[edited_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { fail "$inst_name/$pin is on [[$iterm getNet] getName]: disconnect it first" }
  set net [expr {[dict exists $::new_nets $net_name] ? [dict get $::new_nets $net_name] : [database_object Net $net_name]}]
  if {[$net getSigType] ne "SIGNAL"} { fail "$net_name is a [$net getSigType] net" }
  open_tie_net $net
  $iterm connect $net
  note_net $net gained
  lappend ::edits "connect $inst_name/$pin to $net_name"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { fail "net $name is in the released layout already" }
  dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::edits "new net $name"
}

# an input that the new function leaves unused goes to a tie of the level it needs: a spare's
# to its own group's, a released gate's to the group of the spare that is named
proc tie {inst_name pin level {spare ""}} {
  if {$spare eq ""} { set spare $inst_name }
  if {![dict exists $::spares $spare]} { fail "$spare is not a spare, so it has no group tie" }
  set group [lindex [dict get $::spares $spare] 0]
  connect $inst_name $pin [[database_object Net spare_${group}_$level] getName]
}

# a spare of a function, in the groups nearest the loads of its output first; a candidate
# whose pins cannot be reached past the held wiring is refused, and the next one is tried
proc spare {function args} {
  set options [dict merge {-loads {} -nets {} -tied {}} $args]
  set block [ord::get_db_block]
  set points {}
  foreach load [dict get $options -loads] {
    if {![regexp {^(.+)/([^/]+)$} $load -> inst_name pin]} { fail "load $load is not INSTANCE/PIN" }
    set inst [database_object Inst $inst_name]
    if {[$inst findITerm $pin] eq "NULL"} { fail "$inst_name has no pin $pin" }
    lappend points [centre_of $inst]
  }
  if {[llength $points] == 0} { fail "spare $function: give the loads of its output" }
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  set candidates {}
  dict for {name entry} $::spares {
    if {[lindex $entry 1] ne $function || $name in $::used} { continue }
    lassign [centre_of [$block findInst $name]] cx cy
    lappend candidates [list $name [expr {abs($cx - [lindex $target 0]) + abs($cy - [lindex $target 1])}]]
  }
  if {[llength $candidates] == 0} { fail "no free spare of function $function" }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [list [format "spare %s for %s, loads at %.2f %.2f um" $function [join [dict get $options -loads] {, }] \
    [expr {[lindex $target 0] / $dbu}] [expr {[lindex $target 1] / $dbu}]]]
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name distance
    set inst [$block findInst $name]
    set skip [dict get $options -nets]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      if {[$iterm getNet] ne "NULL"} { lappend skip [[$iterm getNet] getName] }
      set pin [[$iterm getMTerm] getName]
      if {$pin ni [dict get $options -tied]} { lappend pins $pin }
    }
    set access [pin_access $inst $pins $skip]
    set refused {}
    set summary {}
    dict for {pin entry} $access {
      lassign $entry free total blockers
      lappend summary "$pin $free/$total"
      if {$free == 0} { lappend refused "$pin has none of its $total access points free ([join [lrange $blockers 0 3] {, }])" }
    }
    set line [format "%s group %s distance %.2f um, access points %s" $name [lindex [dict get $::spares $name] 0] \
      [expr {$distance / $dbu}] [join $summary {, }]]
    if {[llength $refused] > 0} {
      lappend report "  refused $line: [join $refused {; }]"
      continue
    }
    lappend report "  used $line"
    lappend ::choices {*}$report ""
    $inst setDoNotTouch 0
    lappend ::used $name
    return $name
  }
  fail "every spare of function $function was refused for its pins: [join $report {; }]"
}

set loads_before {}
foreach net [$block getNets] { dict set loads_before [$net getName] [lindex [signal_pins $net] 1] }

source $::env(ECO2_CHANGE)

# a net left with no pin at all goes, with its wire
set removed_nets {}
dict for {name kind} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# dont_touch again on the tie nets that were edited, which still feed unused spares, and on
# every spare that stays unused
foreach name $tie_nets { [$block findNet $name] setDoNotTouch 1 }
foreach name $guarded {
  if {$name ni $used} { [$block findInst $name] setDoNotTouch 1 }
}

# checks
set faults {}
set now [placement_table]
if {[dict size $now] != [dict size $start]} { lappend faults "[dict size $start] instances before and [dict size $now] after" }
dict for {name entry} $start {
  if {![dict exists $now $name]} {
    lappend faults "$name is gone"
  } elseif {[dict get $now $name] ne $entry} {
    lappend faults "$name changed from {$entry} to {[dict get $now $name]}"
  }
}
foreach name [concat [dict keys $new_nets] [dict keys $touched]] {
  lassign [signal_pins [$block findNet $name]] drivers loads
  if {$drivers != 1} { lappend faults "$name has $drivers drivers" }
  if {$loads == 0 && [dict exists $new_nets $name]} { lappend faults "new net $name has no load" }
}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { lappend faults "$name/[[$iterm getMTerm] getName] is open" }
  }
}
foreach name $guarded {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch] == ($name in $used)} { lappend faults "$name has dont_touch [$inst isDoNotTouch]" }
}
if {[llength $faults] > 0} { fail "[llength $faults] faults in the changed layout: [lrange $faults 0 9]" }

# gates that the change leaves without a load stay where they are, inputs connected
set dead $opened
dict for {name kind} $touched {
  set net [$block findNet $name]
  lassign [signal_pins $net] drivers loads
  if {$loads == 0 && [dict get $loads_before $name] > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend dead "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] (drives $name)" }
    }
  }
}

add_supply_connections
check_supplies
check_legal
puts "eco: [llength $edits] edits, [llength $used] spares used, [dict size $new_nets] nets added,\
  [dict size $touched] released nets changed, [llength $tie_nets] tie nets edited, [llength $removed_nets] nets removed, [llength $dead] gates left without a load,\
  0 cells added, removed, resized or moved"

save_stage 1_change

set source "written by flow/eco2/1_change.tcl from [file join $release_dir $release_stage.odb] and $::env(ECO2_CHANGE)"
set lines [list "# $source"]
foreach name [dict keys $new_nets] { lappend lines "$name new" }
dict for {name kind} $touched { lappend lines "$name $kind" }
foreach name $removed_nets { lappend lines "$name removed" }
write_lines $results_dir/changed_nets.txt $lines
write_lines $results_dir/used_spares.txt [list "# $source" {*}$used]

write_lines $reports_dir/1_change_spares.rpt [list "# $source" "" {*}$choices]
set lines [list "# $source" "" "edits:" {*}[lmap edit $edits { string cat "  " $edit }] "" "gates left without a load:"]
if {[llength $dead] == 0} { lappend lines "  none" }
foreach gate $dead { lappend lines "  $gate" }
lappend lines "" "tie nets edited, dont_touch set again:" {*}[lmap name $tie_nets { string cat "  " $name }]
lappend lines "" "nets removed with their last pin:" {*}[lmap name $removed_nets { string cat "  " $name }]
write_lines $reports_dir/1_change.rpt $lines
puts [join $lines \n]
puts [join $choices \n]
