suppress_msg 1212

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_DIR)
set run ${level}_$corner
set liberty_corner [dict get {slow SS fast FF} $corner]
set insertion_target $::env(CLOCK_INSERTION_PS)
set skew_target $::env(CLOCK_SKEW_PS)
set clock clk
set marker CLOCK
source [file join [file dirname [info script]] timing_common.tcl]

# inputs
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
if {$level eq "tile"} {
  set top cst_tile
  set netlists [list $tile_netlist]
  set sdc_file $::env(TILE_SDC)
  set inputs [list $tile_netlist $tile_spef $sdc_file]
} else {
  set top cst_cluster
  set netlists [list $::env(CLUSTER_NETLIST) $tile_netlist]
  set sdc_file $::env(CLUSTER_SDC)
  set inputs [list $::env(CLUSTER_NETLIST) $::env(CLUSTER_SPEF) $tile_netlist $tile_spef $sdc_file]
}
check_inputs $inputs

# libraries
read_cell_libraries $netlists $liberty_corner

# netlists and parasitics
foreach netlist $netlists { read_verilog $netlist }
if {![link_design -no_black_boxes $top] || ![sta::network_is_linked]} { fail "$top did not link" }
if {$level eq "tile"} {
  read_spef $tile_spef
} else {
  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $tile/*]] == 0} {
      fail "$tile is not linked to the tile netlist"
    }
  }
  read_spef $::env(CLUSTER_SPEF)
  foreach tile $tiles { read_spef -path $tile $tile_spef }
}

check_annotation

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# arrivals
# each register's clock pin, midway between its early and late arrival, from the clock's
# edge at the port with the constraints' driving cell
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc say_group {group times} {
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-8s %5s %10d %8.1f %8.1f %8.1f %8.1f" $group $::liberty_corner [llength $times] $early $mean $late [expr {$late - $early}]]
  list $early $late
}

set groups {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set time [arrival $pin]
  dict lappend groups all $time
  if {$level eq "cluster"} {
    dict lappend groups [expr {[regexp {^u_tile_r\d_c\d/} [get_full_name $pin]] ? "tiles" : "own"}] $time
  }
}
if {![dict exists $groups all]} { fail "no register on $clock" }

say [format "%-8s %5s %10s %8s %8s %8s %8s" group corner count min mean max skew]
foreach group [dict keys $groups] {
  lassign [say_group $group [dict get $groups $group]] early late
  if {$group eq "all"} {
    set insertion $late
    set skew [expr {$late - $early}]
  }
}

# the APB side's registers, from whose mean the APB budgets count, with no target
if {$level eq "cluster"} {
  set apb_times [lmap pin [all_registers -clock pclk -edge_triggered -clock_pins] { arrival $pin }]
  if {[llength $apb_times] == 0} { fail "no register on pclk" }
  say_group pclk $apb_times
}

# targets
# insertion is judged at the latest register, so that every register is reached within it
set misses {}
foreach {figure value target} [list insertion $insertion $insertion_target skew $skew $skew_target] {
  if {$value > $target} {
    say [format "%-9s %8.1f ps, target %g ps: missed by %.1f ps" $figure $value $target [expr {$value - $target}]]
    lappend misses [format "%s missed by %.1f ps" $figure [expr {$value - $target}]]
  } else {
    say [format "%-9s %8.1f ps, target %g ps: met" $figure $value $target]
  }
}
if {[llength $misses] > 0} { fail [join $misses {, }] }
say [format "CLOCK PASS %s: insertion %.1f ps, skew %.1f ps" $run $insertion $skew]
