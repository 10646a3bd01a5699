set design cst_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC_FILE)

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set liberty_corner SS
set liberty_groups {AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120}
set timing_corners {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.60
set utilization_tolerance 0.03
set outline_aspect 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set edge_pin_layer M4
set south_pin_layer M5
set edge_pin_margin 1.0
set south_pin_spacing 4.0
set pin_groups {
  {step {w_step_valid w_step_data} {e_step_valid e_step_data}}
  {cfg {w_cfg_valid w_cfg_data} {e_cfg_valid e_cfg_data}}
  {res {w_res_valid w_res_data} {e_res_valid e_res_data}}
  {line_east {w_line_in_valid w_line_in_data} {e_line_out_valid e_line_out_data}}
  {line_west {w_line_out_valid w_line_out_data} {e_line_in_valid e_line_in_data}}
  {scan {w_scan_in} {e_scan_out}}
}
set south_pins {rst_n clk scan_en}

# placement guides
set guide_utilization 0.60
set port_column_min_width 2.0
set store_module cst_coef_store
set lane_module cst_mac_lane
set solver_modules {cst_solver cst_pivot_recip}
set ports_module cst_tile_ports

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 2.7
set top_routing_layer M6

# scan
set scan_cell_map {
  DFFHQNx1_ASAP7_75t SDFHx1_ASAP7_75t
  DFFHQNx2_ASAP7_75t SDFHx2_ASAP7_75t
  DFFHQNx3_ASAP7_75t SDFHx3_ASAP7_75t
}
set scan_chains 4
set lockup_cell DLLx1_ASAP7_75t_R
set scan_column_width 1.5

# placement
set place_density 0.68
set ocv_derate 0.05
set report_path_count 20

# clock tree
set port_groups {west_ports east_ports}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set port_branch_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 25
set clock_leaf_diameter 10
set clock_leaf_size 24
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 5
set hold_margin 5

# routing
set routing_adjustment 0.25

# finish
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set physical_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*}

# eco
set eco_hold_margin 8
set port_buffer BUFx6f_ASAP7_75t_R
