set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries and wires
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# the hardened tile's timing view, once the layout has written one
if {[info exists env(SYNTH_TILE_LIB)] && [file exists $env(SYNTH_TILE_LIB)]} {
    read_liberty $env(SYNTH_TILE_LIB)
}

# sources, with the tiles as black boxes
read_rtl -top cst_cluster -blackbox cst_tile {*}$argv
set_reset_inputs {rst_n presetn}

# units kept as modules, so that the floorplan finds them by instance path
set units {cst_apb_slave cst_apb_cdc cst_cfg_ctrl cst_step_timer cst_frame_launch cst_result_packer cst_reset_sync cst_reset_stage}
set modules [lmap file $argv { file rootname [file tail $file] }]
set_keep_hierarchy {*}[lmap unit $units { if {$unit ni $modules} continue; set unit }]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of mode func
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize

# netlist and reports
write_netlist $out/cst_cluster.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 > $out/paths.txt
report_check_types > $out/electrical.txt
