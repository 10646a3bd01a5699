source [file join [file dirname [info script]] common.tcl]

# no cell moved or came, so the release's fill stands as it is
set ::clock_tree_built 1
load_stage 4_route $timing_corners
set_timing_derate -early [expr {1 - $eco_derate}]
set_timing_derate -late [expr {1 + $eco_derate}]
set block [ord::get_db_block]
set changed [changed_nets $results_dir/changed_nets.txt]

check_legal
check_supplies
check_router_drc $release_stage
set antenna_count [check_antennas -report_file $reports_dir/${release_stage}_antennas.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after the ECO" }

save_stage $release_stage

proc nets_section {file} {
  set lines [read_lines $file]
  set first [lsearch -regexp $lines {^NETS \d+ ;$}]
  set last [lsearch -exact $lines "END NETS"]
  if {$first < 0 || $last < $first} { fail "$file has no NETS section" }
  lrange $lines $first $last
}
if {[nets_section $results_dir/$release_stage.def] ne [nets_section $results_dir/4_route.def]} {
  fail "the nets of $release_stage.def differ from 4_route.def"
}

write_verilog -remove_cells $physical_cells $results_dir/$release_stage.v

read_extraction $release_stage
if {[info procs report_clock_tree] ne ""} { report_clock_tree $release_stage }
report_corners $release_stage
report_setup $release_stage
report_area $release_stage

# the changed paths on extracted wires
set lines {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } }
  if {$driver ne "" && [regexp {^TIE} [$driver getName]]} { continue }
  if {[lindex [signal_pins $net] 1] == 0} { continue }
  foreach corner [dict keys $timing_corners] {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} { fail "no $label path through $name at $corner" }
      set path [lindex $paths 0]
      lappend lines [format "changed %-24s %-5s %-5s slack %7.1f ps  %s -> %s" $name $label $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
write_lines $reports_dir/${release_stage}_changed.rpt $lines
puts [join $lines \n]
