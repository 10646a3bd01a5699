set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries and wires
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# sources
read_rtl -top cst_tile {*}$argv
set_reset_inputs rst_n

# units kept as modules, so that the floorplan finds them by instance path
set units {cst_tile_ports cst_coef_store cst_state_regs cst_mac_lane cst_solver cst_pivot_recip cst_sequencer}
set modules [lmap file $argv { file rootname [file tail $file] }]
set_keep_hierarchy {*}[lmap unit $units { if {$unit ni $modules} continue; set unit }]

# registers as written
# signoff's rtl check pairs registers by name and can't follow merged or
# complemented ones, so every register of the RTL keeps its own flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of mode func
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/cst_tile.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 > $out/paths.txt
report_check_types > $out/electrical.txt
