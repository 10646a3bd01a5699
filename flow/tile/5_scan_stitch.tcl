source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 4_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# spare cells, whose flip-flops join the chains
set spare_flops {}
if {[info exists spare_grid]} { source [file join [file dirname [info script]] spares.tcl] }

# first stages of the synchronisers
set first_stages {}
foreach entry [module_instances] {
  lassign $entry module path
  if {$module ne "cst_sync"} { continue }
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
    foreach iterm [[net_of $inst QN] getITerms] {
      set load [$iterm getInst]
      if {[string first "$path/" [$load getName]] == 0 && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$inst getName]
      }
    }
  }
}

# balanced chains in bands from south to north, each a serpentine of columns from west to east
# that starts at the band's north end, since the scan pins stand at the tile's north edge
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$inst in $spare_flops} { lappend spares [list $inst $x $y] } else { lappend flops [list $inst $x $y] }
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set column_width [expr {round($scan_column_width * $dbu)}]

# the spare flip-flops are shared out by height too, an even number to each chain, so that
# every chain still returns its bits uninverted
set spares [lsort -real -index 2 $spares]
set spare_share [expr {[llength $spares] / $scan_chains}]
if {$spare_share * $scan_chains != [llength $spares] || $spare_share % 2} {
  fail "[llength $spares] spare flip-flops do not give each of $scan_chains chains an even share"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  lappend band {*}[lrange $spares [expr {$chain * $spare_share}] [expr {($chain + 1) * $spare_share - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? $y : -$y}]]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lappend order [lindex $flop 0] }
  if {[[lindex $order end] getName] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "w_scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "w_scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of $inst QN]
  }

  # lockup latch ahead of the scan output, in place of the tie of the netlist
  set scan_out [$block findBTerm "e_scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} { remove_unread $old_net }
  set out_net [$block findNet "e_scan_out\[$chain\]"]
  if {$out_net eq "NULL"} { set out_net [odb::dbNet_create $block "e_scan_out\[$chain\]"] }
  $scan_out connect $out_net
  set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
  [$lockup findITerm Q] connect $out_net
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $lockup setLocation [expr {[$core xMax] - [[$lockup getMaster] getWidth] - 4 * $dbu}] [$pin_box yMin]
  $lockup setPlacementStatus PLACED
  set east_group [$block findGroup east_ports]
  if {$east_group ne "NULL"} { $east_group addInst $lockup }
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_setup 5_scan_stitch
write_verilog $results_dir/5_stitch.v
save_stage 5_scan_stitch
