source [file join [file dirname [info script]] .. spare.tcl]

# spare groups along the strips and the channel
# read with the placed stage, before the chains are stitched; each group in a strip's guide
# joins that strip's group, so that its flip-flops hang from the strip's clock branch
set block [ord::get_db_block]
set die [$block getDieArea]
set west [lindex [[$block findRegion west] getBoundaries] 0]
set east [lindex [[$block findRegion east] getBoundaries] 0]
set north [lindex [[$block findRegion north] getBoundaries] 0]
set halo_x [expr {round($tile_halo_x * $dbu)}]
set channel_middle [expr {round($channel_y * $dbu)}]

set spare_cells {}
set spare_flops {}
dict for {strip entry} $spare_strips {
  lassign $entry prefix count clock flop_range reset_group
  switch $strip {
    west { set axis y; set along [list [$die yMin] [$die yMax]]; set across [expr {([$west xMin] + [$west xMax] - $halo_x) / 2}] }
    east { set axis y; set along [list [$die yMin] [$die yMax]]; set across [expr {([$east xMin] + $halo_x + [$east xMax]) / 2}] }
    north { set axis x; set along [list [$west xMax] [$east xMin]]; set across [expr {([$north yMin] + [$die yMax]) / 2}] }
    channel { set axis x; set along [list [$west xMax] [$east xMin]]; set across $channel_middle }
  }
  set clock_net NULL
  if {$clock ne ""} { set clock_net [[$block findBTerm $clock] getNet] }
  for {set index 0} {$index < $count} {incr index} {
    set group [format %s%02d $prefix $index]
    set position [expr {[lindex $along 0] + round(($index + 0.5) * ([lindex $along 1] - [lindex $along 0]) / $count)}]
    if {$axis eq "x"} { lassign [list $position $across] x y } else { lassign [list $across $position] x y }
    set with_flop [expr {$flop_range ne "" && $index >= [lindex $flop_range 0] && $index <= [lindex $flop_range 1]}]
    set cells [create_spare_group $group $clock_net $with_flop [expr {$index eq $reset_group}]]
    place_spare_group $cells $x $y

    # a group in a guide joins it, whether or not it has flip-flops
    foreach guide {west east north} {
      set box [lindex [[$block findRegion $guide] getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach inst $cells { [$block findGroup $guide] addInst $inst }
      }
    }
    if {$with_flop && [[lindex $cells end] getGroup] eq "NULL"} { fail "spare flip-flop of $group lies in no strip's guide" }
    lappend spare_cells {*}$cells
    foreach inst $cells {
      if {[string match spare_*_sdff [$inst getName]]} { dict lappend spare_flops $clock $inst }
    }
  }
}

# each chain is one clock's flip-flops, so each clock gets an even number of spares
dict for {clock flops} $spare_flops {
  if {[llength $flops] % 2} { fail "[llength $flops] spare flip-flops on $clock, which its chain would return inverted" }
}
puts "spares: [llength $spare_cells] cells in [tcl::mathop::+ {*}[lmap {strip entry} $spare_strips { lindex $entry 1 }]] groups, [join [lmap {clock flops} $spare_flops { format "%d scan flip-flops on %s" [llength $flops] $clock }] {, }]"
