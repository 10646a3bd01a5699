set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_groups {AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120}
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
  say "$::marker FAIL $::run: $message"
  exit 1
}

proc check_inputs {inputs} {
  foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
  }
  say "$::run: [join $inputs {, }]"
}

# the kit's cells of the corner in every threshold flavour that the netlists use
proc read_cell_libraries {netlists corner} {
  set flavours {}
  foreach netlist $netlists {
    set channel [open $netlist]
    foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [read $channel]] {
      if {$flavour ni $flavours} { lappend flavours $flavour }
    }
    close $channel
  }
  foreach flavour $flavours {
    foreach group $::liberty_groups {
      lassign [split $group :] part release
      set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} { fail "no single $part $flavour library at $corner" }
      read_liberty [lindex $found 0]
    }
  }
}

# a driver without parasitics fails the run unless nothing loads its net, as at an unused
# input or an adder's unconnected carry
proc check_annotation {} {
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
}
