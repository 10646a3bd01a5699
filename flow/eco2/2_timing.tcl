source [file join [file dirname [info script]] common.tcl]

# the changed paths on estimated wires, before any routing
set ::clock_tree_built 1
load_stage 1_change $timing_corners
set_timing_derate -early [expr {1 - $eco_derate}]
set_timing_derate -late [expr {1 + $eco_derate}]
estimate_parasitics -placement
set block [ord::get_db_block]

# tie nets and nets without a load carry no path
set nets {}
dict for {name kind} [changed_nets $results_dir/changed_nets.txt] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } }
  if {$driver ne "" && [regexp {^TIE} [$driver getName]]} { continue }
  if {[lindex [signal_pins $net] 1] == 0} { continue }
  lappend nets $name
}
if {[llength $nets] == 0} { fail "no changed net carries a path" }

set lines [list "# written by flow/eco2/2_timing.tcl: worst path through each changed net on estimated wires,\
  setup margin $setup_margin ps, hold margin $hold_margin ps"]
set misses {}
foreach name $nets {
  foreach corner [dict keys $timing_corners] {
    foreach {side label margin} [list max setup $setup_margin min hold $hold_margin] {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} { fail "no $label path through $name at $corner" }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend lines [format "%-24s %-5s %-5s slack %7.1f ps  %s -> %s" $name $label $corner $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < $margin} { lappend misses "$label through $name at $corner: $slack ps" }
    }
  }
}
write_lines $reports_dir/2_timing.rpt $lines
puts [join $lines \n]
if {[llength $misses] > 0} { fail "[llength $misses] changed paths within their margin: [lrange $misses 0 4]" }
puts "eco: changed paths meet setup and hold with margin at every corner"
