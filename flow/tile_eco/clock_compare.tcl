source [file join [file dirname [info script]] common.tcl]

# clock arrival at every register, early and late
set layout_dir $::env(LAYOUT_DIR)
set ::clock_tree_built 1
read_libraries $timing_corners
read_db $layout_dir/11_eco.odb
read_constraints
set_wire_parasitics
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]
read_spef $layout_dir/11_eco.spef

set lines [list "# written by flow/tile_eco/clock_compare.tcl from $layout_dir: corner group pin early late (ps)"]
set arrivals {}
dict for {group pins} [clock_sinks] {
  foreach pin $pins {
    foreach corner [dict keys $timing_corners] {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clock arrival at [get_full_name $pin] at $corner"
      }
      dict set arrivals [list $corner [get_full_name $pin]] [list $group $early $late]
      lappend lines [list $corner $group [get_full_name $pin] $early $late]
    }
  }
}
puts "clock arrivals at [expr {[dict size $arrivals] / [dict size $timing_corners]}] registers"

if {[info exists ::env(REFERENCE)]} {
  set shift_limit 1.0
  set worst {}
  set misses {}
  set count 0
  foreach line [read_lines $::env(REFERENCE)] {
    if {[string match #* $line]} { continue }
    if {[llength $line] != 5} { fail "$::env(REFERENCE): cannot read '$line'" }
    lassign $line corner group pin early late
    incr count
    if {![dict exists $arrivals [list $corner $pin]]} { fail "$pin has no clock arrival at $corner" }
    lassign [dict get $arrivals [list $corner $pin]] now_group now_early now_late
    set shift [expr {max(abs($now_early - $early), abs($now_late - $late))}]
    set class [expr {$group in $port_groups ? "port" : "other"}]
    set key [list $corner $class]
    if {![dict exists $worst $key] || $shift > [lindex [dict get $worst $key] 0]} { dict set worst $key [list $shift $pin] }
    if {$class eq "port" && $shift > $shift_limit} { lappend misses "$pin at $corner by [format %.3f $shift] ps" }
  }
  if {$count != [dict size $arrivals]} { fail "the reference has $count arrivals and the layout [dict size $arrivals]" }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] shift pin
    puts [format "clock shift %-4s %-5s registers at most %.3f ps (%s)" {*}$key $shift $pin]
  }
  if {[llength $misses] > 0} { fail "[llength $misses] port registers' clock moved over $shift_limit ps: [lrange $misses 0 4]" }
}
write_lines $::env(ARRIVALS) $lines
