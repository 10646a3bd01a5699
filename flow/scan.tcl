proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

# plain flops to their scan twins
# swapMaster refuses a master with more pins, so each flop is made anew under its own name;
# the reset synchronizers' flops have no twin and stay off the chains
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_enable_net]
  set swapped 0
  set unchained 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { continue }
    set name [$master getName]
    set twin ""
    foreach {plain scan} $::scan_cell_map {
      if {[string match "${plain}_*" $name]} { set twin [string map [list $plain $scan] $name] }
    }
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} { fail "no cell $twin for [$inst getName]" }
      set inst_name [$inst getName]
      set group [$inst getGroup]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
      }
      $inst rename "${inst_name}_plain"
      set scan_flop [odb::dbInst_create $block $twin_master $inst_name]
      odb::dbInst_destroy $inst
      dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
      [$scan_flop findITerm SE] connect $scan_enable
      if {$group ne "NULL"} { $group addInst $scan_flop }
      incr swapped
    } elseif {[string match DFFASRHQN* $name]} {
      incr unchained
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
  puts "$swapped flops swapped to scan flops, $unchained with an asynchronous reset left off the chains, $gates clock gates on scan_en"

  global_connect
  check_supplies
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the constant that drove a scan output, with its buffers
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
