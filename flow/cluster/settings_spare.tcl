# release 1.3's cluster, over the release's settings: release 1.1's function with spare cells
# for metal-only changes

# views
# the reset inputs' setup arcs are moved by the latency that the constraints' bound leaves
# out, as in release 1.1's views
set bounded_reset_inputs {rst_n presetn}

# spare cells
# groups along the west, east and north strips and the channel, none inside a tile. The
# flip-flops stand only in the strips' guides, on the strip's clock branch and chain: clk in
# the west and east strips, pclk over the apb units at the west end of the north strip. The
# rest of the north strip and the channel get gates only, since a flip-flop there would hang
# from the north branch. Each strip has one reset pair, in the group named.
# strip: group prefix, groups, clock of the flip-flops, first and last group with one, group of the reset pair
source [file join [file dirname [info script]] .. spare_group.tcl]
set spare_strips {
  west {w 17 clk {0 16} 8}
  east {e 17 clk {0 16} 8}
  north {n 32 pclk {0 7} 4}
  channel {c 32 {} {} {}}
}
set spare_max_distance 15.0
