suppress_msg 1212

set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
set out_dir $::env(FLAT_DIR)
set run ${level}_$corner
set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
set judged_sides [dict get {slow max typical {max min} fast min} $corner]
set boundary_limit $::env(BOUNDARY_LIMIT)
set tile_cell cst_tile
set tile_clock_pin clk
set marker FLAT
source [file join [file dirname [info script]] timing_common.tcl]

# inputs
set cluster_netlist $::env(CLUSTER_NETLIST)
set cluster_spef $::env(CLUSTER_SPEF)
set sdc_file $::env(CLUSTER_SDC)
set inputs [list $cluster_netlist $cluster_spef $sdc_file]
if {$level eq "flat"} {
  set tile_netlist $::env(TILE_NETLIST)
  set tile_spef $::env(TILE_SPEF)
  set model_table $out_dir/model_$corner.pins
  lappend inputs $tile_netlist $tile_spef $model_table
} else {
  set tile_liberty $::env(TILE_VIEWS)/${tile_cell}_$liberty_corner.lib
  lappend inputs $tile_liberty
}
check_inputs $inputs

# libraries
set netlists [list $cluster_netlist]
if {$level eq "flat"} { lappend netlists $tile_netlist }
read_cell_libraries $netlists $liberty_corner
if {$level eq "model"} { read_liberty $tile_liberty }

# netlists
foreach netlist $netlists { read_verilog $netlist }
if {![link_design -no_black_boxes cst_cluster] || ![sta::network_is_linked]} { fail "cst_cluster did not link" }
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $tile_cell} { fail "no instance $tile of $tile_cell" }
  if {[get_property $cell is_hierarchical] != ($level eq "flat")} { fail "$tile is not linked to the $level view of $tile_cell" }
  if {$level eq "flat" && [llength [get_cells -quiet $tile/*]] == 0} { fail "$tile has no cells" }
}

# parasitics
read_spef $cluster_spef
if {$level eq "flat"} {
  foreach tile $tiles { read_spef -path $tile $tile_spef }
}
check_annotation

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  say "port budgets of $clock count from $pin"
}

# slack, startpoint and endpoint of the worst path; OpenSTA frees a path at its next search
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set failures {}
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] ne "$tile/$tile_clock_pin"} { lappend boundary $pin }
  }
}

# worst slack, all paths and those across a tile's edge
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach {scope through} [list "all paths" {} "across tiles" [list -through $boundary]] {
    set path [worst_path $side {*}$through]
    if {$path eq ""} { fail "no $check path ($scope)" }
    say [format "%-5s %s %-13s %8.1f ps  %s -> %s" $check $liberty_corner $scope {*}$path]
  }
}

# joints
# abutted pairs through the east pins of the western tile, row ends through the edge pins
# of the end columns, each in both directions
set joints {}
foreach row {0 1} {
  dict set joints "r$row west-c0" [get_pins u_tile_r${row}_c0/w_*]
  for {set column 0} {$column < 7} {incr column} {
    dict set joints "r$row c$column-c[expr {$column + 1}]" [get_pins u_tile_r${row}_c$column/e_*]
  }
  dict set joints "r$row c7-east" [get_pins u_tile_r${row}_c7/e_*]
}
say [format "%-12s %10s %10s  %s" joint "setup $liberty_corner" "hold $liberty_corner" "worst hold path"]
set joint_worst 1e9
dict for {joint pins} $joints {
  set setup [worst_path max -through $pins]
  set hold [worst_path min -through $pins]
  if {$setup eq "" || $hold eq ""} { fail "no path through joint $joint" }
  set hold_slack [lindex $hold 0]
  say [format "%-12s %10.1f %10.1f  %s -> %s" $joint [lindex $setup 0] {*}$hold]
  set joint_worst [expr {min($joint_worst, $hold_slack)}]
  if {$hold_slack < 0} { lappend failures "hold at joint $joint is [format %.1f $hold_slack] ps" }
}

# boundary slack by pin
# the two levels count port budgets from the mean arrival over different registers, since only
# the flat one sees the tiles' registers, so paths from and to the cluster's ports are left out.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
set sta_crpr_enabled 1

proc inner_loads {name} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} { lappend found $pin }
  }
  return $found
}

# leaf pins beyond a tile pin, seen from its driver
proc far_loads {pin} {
  set name [get_full_name $pin]
  if {![get_property $pin is_hierarchical]} { return [list $pin] }
  if {[get_property $pin direction] eq "input"} { return [inner_loads $name] }
  set found {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_full_name $other] eq $name} { continue }
    if {[get_property $other is_hierarchical]} {
      lappend found {*}[inner_loads [get_full_name $other]]
    } elseif {[get_property $other direction] eq "input"} {
      lappend found $other
    }
  }
  return $found
}

proc pin_class {name} {
  regsub {\[\d+\]$} [lindex [split $name /] end] {} class
  return $class
}

# tile pins of a class that a path passes
proc path_pins {path owners} {
  set found {}
  foreach point [get_property $path points] {
    set leaf [get_full_name [get_property $point pin]]
    if {[dict exists $owners $leaf]} { lappend found {*}[dict get $owners $leaf] }
  }
  return [lsort -unique $found]
}

# a path without a required time has an infinite slack and leaves its pin untimed
proc worst_slack {paths} {
  set worst INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 1e30 && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# worst path through each pin of a class
# a pin takes the slack of its worst path, because the slack that OpenSTA keeps at a pin can take
# its pessimism removal from another path and read better. One search serves a class of all 16
# tiles and gives the worst path to each endpoint. Only that path is used, since the further paths
# that OpenSTA lists to an endpoint can miss their pessimism removal. A pin that shares an endpoint
# with another pin of its class gets a search of its own.
set path_limit 1000000
proc class_slacks {class pins side} {
  set owners {}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach load [far_loads $pin] { dict lappend owners [get_full_name $load] $name }
  }

  # pins that reach each endpoint, from a list that holds every path once each endpoint gets
  # fewer paths than were asked for
  set per_endpoint 16
  while 1 {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count $::path_limit \
      -endpoint_path_count $per_endpoint]
    if {[llength $paths] >= $::path_limit} { fail "over $::path_limit $side paths through $class" }
    set counts {}
    foreach path $paths { dict incr counts [get_full_name [get_property $path endpoint]] }
    if {[tcl::mathfunc::max 0 {*}[dict values $counts]] < $per_endpoint} { break }
    if {$per_endpoint >= 4096} { fail "$per_endpoint or more $side paths through $class to one endpoint" }
    set per_endpoint [expr {$per_endpoint * 4}]
  }
  set reach {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach name [path_pins $path $owners] { dict set reach $endpoint $name 1 }
  }

  set slacks {}
  set shared {}
  dict for {endpoint names} $reach {
    if {[dict size $names] > 1} { foreach name [dict keys $names] { dict set shared $name 1 } }
  }
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count $::path_limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $reach $endpoint] || [dict size [dict get $reach $endpoint]] != 1} { continue }
    set name [lindex [dict keys [dict get $reach $endpoint]] 0]
    if {[dict exists $shared $name]} { continue }
    set slack [get_property $path slack]
    if {$slack >= 1e30} { continue }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $shared $name]} { continue }
    dict set slacks $name [worst_slack [find_timing_paths -through $pin -path_delay $side -group_path_count 1]]
    incr ::own_searches
  }
  return $slacks
}

set by_class {}
foreach pin $boundary { dict lappend by_class [pin_class [get_full_name $pin]] $pin }
set slacks {}
set table [open $out_dir/$run.pins w]
foreach side $judged_sides {
  set check [dict get {max setup min hold} $side]
  set started [clock seconds]
  set own_searches 0
  dict for {class pins} $by_class {
    set found [class_slacks $class $pins $side]
    foreach pin $pins {
      set name [get_full_name $pin]
      set slack INF
      if {[dict exists $found $name]} { set slack [dict get $found $name] }
      dict set slacks $name $side $slack
      puts $table "$name [get_property $pin direction] $check $slack"
    }
  }
  say [format "%s slack of %d pins from their worst paths, %d classes and %d pins searched, in %d s" \
    $check [llength $boundary] [dict size $by_class] $own_searches [expr {[clock seconds] - $started}]]
}
close $table

# the model level only serves as the reference of the flat one, which judges
if {$level eq "model"} {
  say "FLAT MODEL $run: boundary slacks of [dict size $slacks] pins in $out_dir/$run.pins"
  exit 0
}

# against the tile's timing model
set channel [open $model_table]
set model {}
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 4 || [lindex $line 2] ni {setup hold}
      || !([string is double -strict [lindex $line 3]] || [lindex $line 3] eq "INF")} {
    fail "unreadable line in $model_table: $line"
  }
  dict set model [lindex $line 0] [dict get {setup max hold min} [lindex $line 2]] [lindex $line 3]
}
close $channel
if {[dict size $model] != [dict size $slacks]} {
  fail "$model_table holds [dict size $model] pins, the flat level [dict size $slacks]"
}

set differences [open $out_dir/boundary_$corner.txt w]
puts $differences "pin check flat model difference"
set worst_overall 0
foreach side $judged_sides {
  set check [dict get {max setup min hold} $side]
  set classes {}
  set one_sided {}
  set compared 0
  set worst_difference 0
  set worst_pin ""
  dict for {name sides} $slacks {
    if {![dict exists $model $name $side]} { fail "$name $check is missing from $model_table" }
    set flat [dict get $sides $side]
    set modelled [dict get $model $name $side]
    if {$flat eq "INF" && $modelled eq "INF"} { continue }
    if {$flat eq "INF" || $modelled eq "INF"} {
      lappend one_sided $name
      continue
    }
    set difference [expr {$flat - $modelled}]
    puts $differences [format "%s %s %.1f %.1f %+.1f" $name $check $flat $modelled $difference]
    incr compared
    set class [pin_class $name]
    if {![dict exists $classes $class]} { dict set classes $class [list 0 1e9 1e9 0 ""] }
    lassign [dict get $classes $class] count flat_worst model_worst largest largest_pin
    incr count
    set flat_worst [expr {min($flat_worst, $flat)}]
    set model_worst [expr {min($model_worst, $modelled)}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_pin $name
    }
    dict set classes $class [list $count $flat_worst $model_worst $largest $largest_pin]
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_pin $name
    }
  }
  if {$compared == 0} { fail "no tile pin is timed for $check at both levels" }

  say [format "%-18s %5s %11s %11s %9s %8s  %s" "pin class" pins "flat $check" "model" "largest" "margin" "at"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count flat_worst model_worst largest largest_pin
    say [format "%-18s %5d %11.1f %11.1f %+9.1f %8.1f  %s" $class $count $flat_worst $model_worst $largest \
      [expr {$boundary_limit - abs($largest)}] $largest_pin]
  }
  say [format "boundary %s %s: %d pins compared, worst difference %+.1f ps at %s, limit %g ps" \
    $check $liberty_corner $compared $worst_difference $worst_pin $boundary_limit]
  if {abs($worst_difference) > $boundary_limit} {
    lappend failures [format "boundary %s slack differs from the model by %+.1f ps at %s" $check $worst_difference $worst_pin]
  }
  if {[llength $one_sided] > 0} {
    lappend failures "[llength $one_sided] pins timed for $check at one level only, first [lindex $one_sided 0]"
  }
  if {abs($worst_difference) > abs($worst_overall)} { set worst_overall $worst_difference }
}
close $differences

if {[llength $failures] > 0} { fail [join $failures {; }] }
say [format "FLAT PASS %s: boundary within %g ps (%+.1f), joints hold %+.1f ps at worst" $run $boundary_limit $worst_overall $joint_worst]
