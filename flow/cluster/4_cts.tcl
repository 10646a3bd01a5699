source [file join [file dirname [info script]] common.tcl]

load_stage 3_place $timing_corners
estimate_from_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$::block findITerm [get_full_name $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]
}

# places
set channel_bottom 1e9
set channel_top 0
foreach tile [tiles] {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "MX"} {
    set channel_bottom [expr {min($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {max($channel_top, [$box yMin])}]
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}]
set channel_span [expr {($channel_top - $channel_bottom) / 2.0 / $dbu}]
set west_edge [expr {[tcl::mathfunc::min {*}[lmap tile [tiles] { [$tile getBBox] xMin }]] / double($dbu) - $tile_halo_x}]
set east_edge [expr {[tcl::mathfunc::max {*}[lmap tile [tiles] { [$tile getBBox] xMax }]] / double($dbu) + $tile_halo_x}]
set west_mouth [expr {$west_edge - $tile_halo_x - 1.0}]
set east_mouth [expr {$east_edge + $tile_halo_x + 1.0}]

# sinks of the core clock by place
# a register in the channel forms a branch of its own, hung from the column beside it
set clock_port_net [get_nets -of_objects [get_ports clk]]
set tile_clock_pins [lmap pin [get_pins u_tile_*/clk] { get_full_name $pin }]
set strip_sinks {}
set channel_insts [channel_cells]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $tile_clock_pins} { continue }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set strip [$group getName]
  } elseif {$inst in $channel_insts} {
    set strip channel_[llength [dict filter $strip_sinks key channel_*]]
  } else {
    set strip north
  }
  dict lappend strip_sinks $strip $pin
}
puts "clock sinks: [llength $tile_clock_pins] tile pins, [join [lmap {strip pins} $strip_sinks {format "%s %d" $strip [llength $pins]}] {, }]"

# root at the mouth of the channel
set root [insert_buffer -buffer_cell $trunk_buffer -net $clock_port_net -buffer_name clock_root \
  -net_name clock_root -location [list $west_mouth $channel_middle]]

# column taps
# each column's two tiles face each other across the channel, so one tap between them
# drives both clock pins over a few micrometres
set taps {}
set column_taps {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set pins [get_pins [lsearch -all -inline -glob $tile_clock_pins "u_tile_r*_c$column/clk"]]
  lassign [centre $pins] x
  set tap [insert_buffer -buffer_cell $column_buffer -load_pins $pins -buffer_name clock_column_$column \
    -net_name clock_column_$column -location [list $x $channel_middle]]
  lappend taps [list [get_pins [get_full_name $tap]/A] $x]
  lappend column_taps [list [get_full_name $tap] $x]
}

# trunk
# pairs of taps are joined halfway between them, level by level, so that every column
# sees the same length of trunk from the middle of the channel
set level 0
while {[llength $taps] > 1} {
  set joined {}
  foreach {left right} $taps {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set node [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [lindex $left 0] [lindex $right 0]] \
      -buffer_name clock_trunk_$level -net_name clock_trunk_$level -location [list $x $channel_middle]]
    lappend joined [list [get_pins [get_full_name $node]/A] $x]
  }
  set taps $joined
  incr level
}
set trunk_input [lindex $taps 0 0]
set trunk_x [lindex $taps 0 1]

# feeds along a way of straight pieces, with repeaters at most the trunk's repeater distance apart
proc feed {input points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set repeaters [expr {int(ceil($length / $::trunk_repeater_distance)) - 1}]
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set along [expr {$length * $k / ($repeaters + 1)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set piece [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$along <= $piece} { break }
      set along [expr {$along - $piece}]
    }
    set share [expr {$piece > 0 ? $along / $piece : 0}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    set name [string map {/ _} [get_full_name $input]]_feed_$k
    set repeater [insert_buffer -buffer_cell $::trunk_buffer -load_pins [list $input] \
      -buffer_name $name -net_name $name -location [list $x $y]]
    set input [get_pins [get_full_name $repeater]/A]
  }
  return $input
}
set feed_input [feed $trunk_input [list [list $west_mouth $channel_middle] [list $trunk_x $channel_middle]]]
puts "trunk: root at [format %.1f $west_mouth] um, middle at [format %.1f $trunk_x] um, $level levels to $tile_columns column taps"

# strip branches
# each strip hangs from the input of the column tap nearest to its registers, which leaves
# the tiles' clock pins unloaded, so that it shares the trunk
# with the tiles and only its own branch differs from theirs, and it is padded later until
# its registers are as late as the tiles' registers behind their clock pins. A feed runs from
# the tap along the channel and, for a strip beyond the rows, up the strip beside them. The
# north strip is fed from the root instead, since its feed from a column would already make
# it later than the tiles.
set west_x [expr {$west_edge / 2}]
set east_x [expr {($east_edge + [[$block getDieArea] xMax] / double($dbu)) / 2}]
set strip_taps {}
set leaf_nets {}
dict for {strip pins} $strip_sinks {
  lassign [centre $pins] centre_x centre_y
  set column_tap [list [get_full_name $root] $west_mouth]
  if {$strip ni $root_branches} {
    set column_tap ""
    foreach candidate $column_taps {
      if {$column_tap eq "" || abs([lindex $candidate 1] - $centre_x) < abs([lindex $column_tap 1] - $centre_x)} {
        set column_tap $candidate
      }
    }
  }
  lassign $column_tap column_name column_x
  set column_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $column_name/[expr {$column_name eq [get_full_name $root] ? "Y" : "A"}]]]]]
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    $iterm disconnect
    $iterm connect $column_net
  }
  set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name clock_$strip \
    -net_name clock_$strip -location [list $centre_x $centre_y]]
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]]
  set way [list [list $column_x $channel_middle]]
  if {abs($centre_y - $channel_middle) > $channel_span && $centre_x > $west_mouth && $centre_x < $east_mouth} {
    set side_x [expr {$centre_x < ($west_mouth + $east_mouth) / 2 ? $west_x : $east_x}]
    lappend way [list $side_x $channel_middle] [list $side_x $centre_y]
  }
  lappend way [list $centre_x $centre_y]
  feed [get_pins [get_full_name $tap]/A] $way
  dict set strip_taps $strip [get_pins [get_full_name $tap]/A]
  dict set pad_places $strip [list $centre_x $centre_y]
}

# the trunk, the feeds and the taps are legalized where they were put and held there, since
# the tree builder legalizes every buffer of the clock again and took the root 100 um into
# the channel
detailed_placement
set held {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# the apb clock's own small tree, and the leaves of the strips
set pclk_net [get_full_name [get_nets -of_objects [get_ports pclk]]]
clock_tree_synthesis -clk_nets [concat $leaf_nets [list $pclk_net]] -buf_list $clock_buffers -root_buf $trunk_buffer \
  -max_skew $leaf_max_skew -sink_clustering_max_diameter $clock_leaf_diameter -sink_clustering_size $clock_leaf_size
set_propagated_clock [all_clocks]
puts "clock nets: [type_clock_nets] typed as clock"

# tile latency
# the tile's model gives the clock's way from its pin to its earliest and latest registers,
# taken here at the slew that the column taps give. Strip registers are balanced to the middle
# of the two, the tiles' mean register, since the model's latest register alone carries the
# tile's own skew and the late derate and put the strips 35 ps behind the tiles' mean
proc table_value {text kind slew} {
  regexp [format {pin\("clk"\).*?timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind] $text -> template values
  regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set k 1} {$k < [llength $index]} {incr k} {
    if {$slew <= [lindex $index $k] || $k == [llength $index] - 1} {
      set low [lindex $index [expr {$k - 1}]]
      set share [expr {($slew - $low) / ([lindex $index $k] - $low)}]
      return [expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
    }
  }
}

proc tile_latency {corner slew} {
  set text [read [set channel [open $::tile_liberty_dir/$::tile_cell\_$corner.lib]]]
  close $channel
  expr {([table_value $text min_clock_tree_path $slew] + [table_value $text max_clock_tree_path $slew]) / 2}
}

# arrival at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc arrival_spread {pins corner {offset 0}} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} { lappend times [expr {$time + $offset}] }
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc tile_slew {corner} {
  set slews {}
  foreach pin $::tile_clock_pins { lappend slews [get_property [get_pins $pin] slew_max] }
  expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}
}

# balance
# each strip's branch is padded ahead of its tap until its registers reach the tiles'
# registers, whose latency behind the clock pin the tile's model gives. The pads are LVT
# buffers, which slow down from the fast corner to the slow one about as much as the tiles'
# own trees, and a branch is judged by the sum of its lag at both corners, which splits
# what is left between them. Below its input a branch stays as it is, so the way from the
# input to the registers is measured once a pass
proc branch_mean {branch corner} {
  if {$branch eq "tiles"} {
    set latency [tile_latency [dict get $::timing_corners $corner] [tile_slew $corner]]
    return [lindex [arrival_spread $::tile_clock_pins $corner $latency] 0]
  }
  lindex [arrival_spread [dict get $::strip_sinks $branch] $corner] 0
}
set branch_inputs $strip_taps
set heads $branch_inputs
set pads 0

# the way below each input is measured again after the first pass, since the pads
# change the loads that the column taps drive
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set below {}
  set target {}
  foreach corner {slow fast} {
    dict set target $corner [branch_mean tiles $corner]
    dict for {branch input} $branch_inputs {
      dict set below $branch $corner [expr {[branch_mean $branch $corner] - [clock_arrival [get_full_name $input] $corner]}]
    }
  }
  for {set round 0} {$round < $max_clock_pads} {incr round} {
    estimate_parasitics -placement
    set late {}
    dict for {branch input} $branch_inputs {
      set lag 0
      foreach corner {slow fast} {
        set mean [expr {[clock_arrival [get_full_name $input] $corner] + [dict get $below $branch $corner]}]
        set lag [expr {$lag + [dict get $target $corner] - $mean}]
      }
      if {$lag > $clock_pad_tolerance} { lappend late $branch }
    }
    if {[llength $late] == 0} { break }
    foreach branch $late {
      set head [dict get $heads $branch]
      set pad [insert_buffer -buffer_cell $delay_buffer -load_pins [list $head] -buffer_name clock_pad_$branch \
        -net_name clock_pad_$branch -location [dict get $pad_places $branch]]
      dict set heads $branch [get_pins [get_full_name $pad]/A]
      incr pads
    }
    type_clock_nets
  }
}
estimate_parasitics -placement
dict for {branch input} [dict merge [dict create tiles $feed_input] $branch_inputs] {
  puts [format "branch %-6s mean %5.1f ps at the slow corner and %5.1f ps at the fast" $branch \
    [branch_mean $branch slow] [branch_mean $branch fast]]
}
puts "$pads delay buffers ahead of the branches"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_legal

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$reread_constraints} { read_constraints_again placement }

proc report_clock_tree {name} {
  set lines {}
  foreach corner [dict keys $::timing_corners] {
    set latency [tile_latency [dict get $::timing_corners $corner] [tile_slew $corner]]
    lassign [arrival_spread $::tile_clock_pins $corner $latency] tile_mean tile_early tile_late
    set all_early $tile_early
    set all_late $tile_late
    set groups [list [format "  %-4s tiles  %5d pins   mean %5.1f  min %5.1f  max %5.1f (%.1f inside)" $corner \
      [llength $::tile_clock_pins] $tile_mean $tile_early $tile_late $latency]]
    set total [expr {$tile_mean * [llength $::tile_clock_pins]}]
    set count [llength $::tile_clock_pins]
    dict for {strip pins} $::strip_sinks {
      lassign [arrival_spread $pins $corner] mean early late
      set all_early [expr {min($all_early, $early)}]
      set all_late [expr {max($all_late, $late)}]
      lappend groups [format "  %-4s %-6s %5d sinks  mean %5.1f  min %5.1f  max %5.1f" $corner $strip [llength $pins] $mean $early $late]
    }
    lappend lines [format "clock %-4s insertion %5.1f to %5.1f ps, skew %5.1f ps over tile and strip registers" \
      $corner $all_early $all_late [expr {$all_late - $all_early}]]
    lappend lines {*}$groups
  }
  set channel [open $::reports_dir/$name.clock.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
report_clock_tree 4_cts_before_repair
report_corners 4_cts_before_repair

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_legal
global_connect
check_supplies

estimate_parasitics -placement
report_clock_tree 4_cts
report_corners 4_cts
report_setup 4_cts
report_area 4_cts
save_stage 4_cts
