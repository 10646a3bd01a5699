source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_placement
optimize_mirroring
check_legal
check_supplies

estimate_parasitics -placement
report_setup 6_place
report_area 6_place
save_stage 6_place
