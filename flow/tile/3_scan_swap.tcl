source [file join [file dirname [info script]] common.tcl]

load_stage 2_power
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# plain flops to their scan twins
# swapMaster refuses a master with more pins, so each flop is made anew under its own name
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set twin ""
  foreach {plain scan} $scan_cell_map {
    if {[string match "${plain}_*" $name]} { set twin [string map [list $plain $scan] $name] }
  }
  if {$twin ne ""} {
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    $inst rename "${inst_name}_plain"
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend refused [$inst getName]
  }
}
if {[llength $refused] > 0} {
  fail "[llength $refused] registers have no scan twin, first [lrange $refused 0 4]"
}

# clock gates pass the clock while shifting
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
puts "$swapped flops swapped to scan flops, $gates clock gates on scan_en"

global_connect
check_supplies
save_stage 3_scan_swap
