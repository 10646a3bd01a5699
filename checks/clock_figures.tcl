suppress_msg 1212

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_DIR)
set run ${level}_$corner
set liberty_corner [dict get {slow SS fast FF} $corner]
set insertion_target $::env(CLOCK_INSERTION_PS)
set skew_target $::env(CLOCK_SKEW_PS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_groups {AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120}
set clock clk
set tiles {}
foreach row {0 1} {
  foreach column {0 1 2 3 4 5 6 7} { lappend tiles u_tile_r${row}_c$column }
}

file mkdir $out_dir
set report [open $out_dir/$run.rpt w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "CLOCK FAIL $::run: $message"
  exit 1
}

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
foreach file $inputs {
  if {![file readable $file]} { fail "missing $file" }
}
say "$run: [join $inputs {, }]"

# libraries
set flavours {}
foreach netlist $netlists {
  set channel [open $netlist]
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [read $channel]] {
    if {$flavour ni $flavours} { lappend flavours $flavour }
  }
  close $channel
}
foreach flavour $flavours {
  foreach group $liberty_groups {
    lassign [split $group :] part release
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${liberty_corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "no single $part $flavour library at $liberty_corner" }
    read_liberty [lindex $found 0]
  }
}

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

# a driver without parasitics fails unless nothing loads its net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  fail "$partial drivers have parasitics that miss some of their loads"
}
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} { continue }
  set name [string trim $line]
  if {$name eq "" || $section ne ""} { continue }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "unannotated driver $name not found" }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend bare $name
      break
    }
  }
  $edges finish
  if {[llength $bare] >= 20} { break }
}
if {[llength $bare] > 0} { fail "nets without parasitics, driven by [join [lrange $bare 0 4] {, }]" }

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# arrivals
# each register's clock pin, midway between its early and late arrival, from the clock's
# edge at the port with the constraints' driving cell
set groups {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict lappend groups all $arrival
  if {$level eq "cluster"} {
    dict lappend groups [expr {[regexp {^u_tile_r\d_c\d/} [get_full_name $pin]] ? "tiles" : "own"}] $arrival
  }
}
if {![dict exists $groups all]} { fail "no register on $clock" }

say [format "%-8s %5s %10s %8s %8s %8s %8s" group corner count min mean max skew]
foreach group [dict keys $groups] {
  set times [dict get $groups $group]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-8s %5s %10d %8.1f %8.1f %8.1f %8.1f" $group $liberty_corner [llength $times] $early $mean $late [expr {$late - $early}]]
  if {$group eq "all"} {
    set insertion $late
    set skew [expr {$late - $early}]
  }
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
