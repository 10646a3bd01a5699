source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_finish $timing_corners
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
read_spef $results_dir/10_finish.spef
set block [ord::get_db_block]

# what is left on the extracted layout
set timing_misses {}
foreach corner [dict keys $timing_corners] {
  if {[worst_slack max $corner] < 0} { lappend timing_misses "setup $corner" }
  if {[worst_slack min $corner] < $eco_hold_margin} { lappend timing_misses "hold $corner" }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# ports without a buffer
# an input should reach only buffers and an output come from a buffer or a flop, but the scan
# outputs come from the lockup latches and rst_n meets the reset gates
proc is_buffer {inst} {
  set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}
set latches [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered [is_buffer $inst]
    } elseif {[$iterm isOutputSignal]} {
      set buffered [expr {[is_buffer $inst] || ([[$inst getMaster] isSequential] && [$inst getName] ni $latches)}]
    } else {
      continue
    }
    if {!$buffered} {
      lappend unbuffered [$bterm getName]
      break
    }
  }
}
report_corners 11_eco_before
puts "eco: [llength $timing_misses] timing misses ($timing_misses), $limit_misses limit misses, [llength $unbuffered] unbuffered ports ($unbuffered)"

if {[llength $timing_misses] + $limit_misses + [llength $unbuffered] == 0} {
  puts "eco: nothing to repair"
} else {
  remove_fillers
  global_route -start_incremental

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  foreach port $unbuffered {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  }
  if {$limit_misses > 0} { repair_design }
  # a port buffer can take the last picoseconds of a port path, so timing is repaired after it too
  if {[llength $timing_misses] + [llength $unbuffered] > 0} {
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -output_drc $reports_dir/11_eco_route_drc.rpt -verbose 1

  place_fill
  check_legal
  check_supplies
  check_router_drc 11_eco
}

save_stage 11_eco
write_verilog -remove_cells $physical_cells $results_dir/11_eco.v

read_extraction 11_eco
report_clock_tree 11_eco
report_corners 11_eco
report_setup 11_eco
report_area 11_eco
