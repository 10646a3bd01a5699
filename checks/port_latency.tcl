set corner $::env(LATENCY_CORNER)
set out_dir $::env(LATENCY_DIR)
set run $::env(LATENCY_RUN)
set marker LATENCY
source [file join [file dirname [info script]] timing_common.tcl]

# inputs
set odb_file $::env(LATENCY_ODB)
set spef_file $::env(LATENCY_SPEF)
set netlist_file $::env(LATENCY_NETLIST)
set sdc_file $::env(LATENCY_SDC)
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
check_inputs [list $odb_file $spef_file $netlist_file $sdc_file]

# layout at one corner
# the netlist written beside the database names the threshold flavours to read
read_cell_libraries [list $netlist_file] $corner
read_db $odb_file
if {[get_cells -quiet *] eq ""} { fail "$odb_file holds no instances" }
read_spef $spef_file
check_annotation

# constraints as the tile's timing views are written, with the tree built and no driving cells
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SDC_DRIVERS 0
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -line {^.*(?:not found|does nothing).*$} $sdc_log unmatched]} { fail "constraints: $unmatched" }
set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "the constraints define no clock clk" }

# register clock pins by instance
set clock_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
if {[dict size $clock_pins] == 0} { fail "no register in the layout" }

# port registers
# the walks follow the arcs that the timer uses, so scan_en, held by case analysis, reaches
# nothing; the clock port is left out, since it reaches every register through the tree
set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
set inputs [lmap port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] in $clock_ports} { continue }
  set port
}]
set outputs [get_ports -filter "direction == output" *]
if {[llength $inputs] == 0 || [llength $outputs] == 0} { fail "no data ports" }

set sides {}
foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs timing] {
  if {[$pin is_top_level_port]} { continue }
  set name [get_full_name $pin]
  set register [get_full_name [$pin instance]]
  if {![dict exists $clock_pins $register]} { fail "an input port reaches $name, which is on no register" }
  dict set sides $register in 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs timing] {
  if {[$pin is_top_level_port]} { continue }
  set name [get_full_name $pin]
  set register [get_full_name [$pin instance]]
  if {![dict exists $clock_pins $register]} { fail "$name reaches an output port and is on no register" }
  dict set sides $register out 1
}
if {[dict size $sides] == 0} { fail "no register reaches or is reached from a port" }

# clock arrivals
# early and late arrival of both clock edges at each port register's clock pin; the falling
# edge is the one that matters to the lockup latches
set table [open $out_dir/$run.tsv w]
puts $table "# written by checks/port_latency.tcl from $odb_file and $spef_file at $corner"
puts $table [join {register side clock_pin early_rise late_rise early_fall late_fall} \t]
set counts {in 0 out 0 both 0}
set latest 0.0
set earliest 1e9
foreach register [lsort [dict keys $sides]] {
  set side [dict keys [dict get $sides $register]]
  set side [expr {[llength $side] == 2 ? "both" : $side}]
  dict incr counts $side
  set pin [dict get $clock_pins $register]
  set times {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }
    lappend times [format %.3f $time]
  }
  set latest [expr {max($latest, [lindex $times 1])}]
  set earliest [expr {min($earliest, [lindex $times 0])}]
  puts $table [join [list $register $side [get_property $pin lib_pin_name] {*}$times] \t]
}
close $table

say [format "%s: %d port registers (%d input, %d output, %d both), rising clock from %.1f to %.1f ps" $run \
  [dict size $sides] [dict get $counts in] [dict get $counts out] [dict get $counts both] $earliest $latest]
say "LATENCY TABLE $run: $out_dir/$run.tsv"
