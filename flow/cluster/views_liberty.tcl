source [file join [file dirname [info script]] common.tcl]

# one corner a session, since a view written with several loaded gets the slow clock-to-output
set liberty_corner $::env(VIEW_CORNER)

# no driving cells, or the one on clk is counted into every arc of the view
set ::SDC_DRIVERS 0

set ::clock_tree_built 1
load_stage 8_eco
set_propagated_clock [all_clocks]
read_spef $results_dir/8_eco.spef
file mkdir $::env(VIEWS_DIR)

write_timing_model -library_name ${design}_$liberty_corner -cell_name $design $::env(VIEWS_DIR)/${design}_$liberty_corner.lib
