source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_eco
read_spef $results_dir/8_eco.spef
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_sdc $views_dir/$design.sdc
