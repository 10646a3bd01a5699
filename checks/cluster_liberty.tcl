suppress_msg 1212

set corner $::env(LIBERTY_CORNER)
set level $::env(LIBERTY_LEVEL)
set out_dir $::env(LIBERTY_OUT)
set run ${level}_$corner
set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
set limit $::env(LIBERTY_LIMIT)
set cluster_views $::env(LIBERTY_CLUSTER_VIEWS)
set wrapper $::env(LIBERTY_WRAPPER)
set wrapper_sdc $::env(LIBERTY_WRAPPER_SDC)
set unread $::env(LIBERTY_UNREAD)
set sdc_file $::env(LIBERTY_SDC)
set marker LIBERTY
source [file join [file dirname [info script]] timing_common.tcl]

# the hold checks of the reset inputs are cut, since they are asserted asynchronously
set unchecked {max {} min {rst_n presetn}}

# inputs
set cluster_netlist $cluster_views/cst_cluster.v
if {$level eq "flat"} {
  set cluster_spef $cluster_views/cst_cluster.spef
  set tile_netlist $::env(LIBERTY_TILE_VIEWS)/cst_tile.v
  set tile_spef $::env(LIBERTY_TILE_VIEWS)/cst_tile.spef
  set model_table $out_dir/model_$corner.ports
  set inputs [list $cluster_netlist $cluster_spef $tile_netlist $tile_spef $sdc_file $wrapper_sdc $model_table]
} else {
  set cluster_liberty $cluster_views/cst_cluster_$liberty_corner.lib
  set inputs [list $cluster_liberty $wrapper $wrapper_sdc $sdc_file $cluster_netlist]
}
check_inputs $inputs

# runs the commands of a constraints file that keep names, passes by those that pass names and
# fails on any other; a file sourced from beside it, as a grade's constraints source the
# release's, is read in turn. Returns how many commands it ran
proc sdc_commands {file keep pass} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ran 0
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    if {[regexp {^\s*(#|$)} $command]} {
      set command ""
      continue
    }
    regexp {^\s*(\S+)} $command -> name
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $command -> sourced]} {
      incr ran [sdc_commands [file join [file dirname $file] $sourced] $keep $pass]
    } elseif {$name in $keep} {
      uplevel #0 $command
      incr ran
    } elseif {$pass ne "*" && $name ni $pass} {
      fail "$file: $name not understood"
    }
    set command ""
  }
  if {[string trim $command] ne ""} { fail "$file: unfinished command at the end" }
  return $ran
}

# design
if {$level eq "flat"} {
  read_cell_libraries [list $cluster_netlist $tile_netlist] $liberty_corner
  read_verilog $cluster_netlist
  read_verilog $tile_netlist
  if {![link_design -no_black_boxes cst_cluster] || ![sta::network_is_linked]} { fail "cst_cluster did not link" }
  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $tile/*]] == 0} {
      fail "$tile is not linked to the tile netlist"
    }
  }
  read_spef $cluster_spef
  foreach tile $tiles { read_spef -path $tile $tile_spef }
  check_annotation

  # the cluster's constraints as its timing views were written, without driving cells, and then
  # every port delay counted from the clock edge at the pins, as the wrapper counts them
  set ::SDC_DRIVERS 0
  set ::SIGNOFF_MODE func
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # func cuts the paths to scan_out, but the views keep their arcs, which chip timing will see
  unset_path_exceptions -to [get_ports scan_out*]
  # the wrapper's drivers, loads, port delays and reset bounds, since its clocks are those of the
  # cluster's constraints
  sdc_commands $wrapper_sdc {set set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path} \
    {create_clock set_clock_uncertainty set_propagated_clock}
} else {
  read_cell_libraries [list $cluster_netlist] $liberty_corner
  read_liberty $cluster_liberty
  read_verilog $wrapper
  if {![link_design -no_black_boxes cst_cluster_wrapper] || ![sta::network_is_linked]} { fail "the wrapper did not link" }
  set cell [get_cells -quiet u_cluster]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical]} { fail "u_cluster is not the Liberty view of cst_cluster" }
  read_sdc $wrapper_sdc
  # the derates of the cluster's constraints, as chip timing applies them to every cell, since
  # the views hold underated delays and derated checks
  if {[sdc_commands $sdc_file set_timing_derate *] == 0} { fail "$sdc_file sets no derate" }
}

# ports
# the clocks, scan_en, which case analysis holds, and the inputs that nothing reads have no path
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }] }
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $unread || $name eq "scan_en"} { continue }
  lappend ports $port
}
if {[llength $ports] == 0} { fail "no port to time" }

proc port_class {name} {
  if {[regexp {^scan_(in|out)\[9\]$} $name]} { return $name }
  regsub {\[\d+\]$} $name {} class
  return $class
}

# worst slack of the paths from an input or to an output, where a path without a required time
# leaves the port untimed
proc port_slack {port side} {
  set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach path [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 1e30 && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

set started [clock seconds]
set slacks {}
set table [open $out_dir/$run.ports w]
foreach port $ports {
  set name [get_full_name $port]
  foreach side {max min} {
    set slack [port_slack $port $side]
    dict set slacks $name $side $slack
    puts $table "$name [get_property $port direction] $side $slack"
  }
}
close $table
say [format "setup and hold slack of %d ports at %s in %d s" [llength $ports] $liberty_corner [expr {[clock seconds] - $started}]]

if {$level eq "model"} {
  say "LIBERTY MODEL $run: port slacks in $out_dir/$run.ports"
  exit 0
}

# against the cluster's Liberty view
set channel [open $model_table]
set model {}
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 4 || [lindex $line 2] ni {max min}
      || !([string is double -strict [lindex $line 3]] || [lindex $line 3] eq "INF")} {
    fail "unreadable line in $model_table: $line"
  }
  dict set model [lindex $line 0] [lindex $line 2] [lindex $line 3]
}
close $channel
if {[dict size $model] != [dict size $slacks]} {
  fail "$model_table holds [dict size $model] ports, the flat level [dict size $slacks]"
}

set classes {}
set one_sided {}
set differences [open $out_dir/ports_$corner.txt w]
puts $differences "port check flat model difference"
dict for {name sides} $slacks {
  foreach side {max min} {
    if {![dict exists $model $name $side]} { fail "$name $side is missing from $model_table" }
    set flat [dict get $sides $side]
    set modelled [dict get $model $name $side]
    set check [dict get {max setup min hold} $side]
    if {$flat eq "INF" && $modelled eq "INF"} { continue }
    if {$flat eq "INF" || $modelled eq "INF"} {
      lappend one_sided "$name $check"
      continue
    }
    set difference [expr {$flat - $modelled}]
    puts $differences [format "%s %s %.1f %.1f %+.1f" $name $check $flat $modelled $difference]
    set key [list [port_class $name] $check]
    if {![dict exists $classes $key]} { dict set classes $key [list 0 1e9 1e9 0 ""] }
    lassign [dict get $classes $key] count flat_worst model_worst largest largest_port
    incr count
    set flat_worst [expr {min($flat_worst, $flat)}]
    set model_worst [expr {min($model_worst, $modelled)}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_port $name
    }
    dict set classes $key [list $count $flat_worst $model_worst $largest $largest_port]
  }
}
close $differences

# every class of the ports, for setup and for hold where it is checked
set failures {}
set expected {}
foreach port $ports {
  set name [get_full_name $port]
  foreach side {max min} {
    if {$name ni [dict get $unchecked $side]} { dict set expected [list [port_class $name] [dict get {max setup min hold} $side]] 1 }
  }
}
set missing {}
foreach key [dict keys $expected] {
  if {![dict exists $classes $key]} { lappend missing [join $key] }
}
if {[llength $missing] > 0} { lappend failures "no port compared in [llength $missing] classes, first [lindex $missing 0]" }
if {[llength $one_sided] > 0} { lappend failures "[llength $one_sided] checks timed at one level only, first [lindex $one_sided 0]" }

say [format "%-12s %-5s %5s %11s %11s %9s %8s  %s" "port class" check ports "flat $liberty_corner" "view" "largest" "margin" "at"]
set worst_difference 0
set worst_at ""
foreach key [lsort [dict keys $classes]] {
  lassign $key class check
  lassign [dict get $classes $key] count flat_worst model_worst largest largest_port
  say [format "%-12s %-5s %5d %11.1f %11.1f %+9.1f %8.1f  %s" $class $check $count $flat_worst $model_worst $largest \
    [expr {$limit - abs($largest)}] $largest_port]
  if {abs($largest) > $limit} { lappend failures [format "%s %s differs from the view by %+.1f ps at %s" $class $check $largest $largest_port] }
  if {abs($largest) > abs($worst_difference)} {
    set worst_difference $largest
    set worst_at "$largest_port $check"
  }
}
say [format "ports %s: %d classes compared, worst difference %+.1f ps at %s, limit %g ps" \
  $liberty_corner [dict size $classes] $worst_difference $worst_at $limit]

if {[llength $failures] > 0} { fail [join $failures {; }] }
say [format "LIBERTY PASS %s: every class within %g ps (%+.1f)" $run $limit $worst_difference]
