set design cst_cluster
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
set tile_cell cst_tile
set tile_lef $::env(TILE_LEF)
set tile_liberty_dir $::env(TILE_VIEWS)

# floorplan
set site_name asap7sc7p5t
set tile_rows 2
set tile_columns 8
set tile_name_format u_tile_r%d_c%d
set tile_orientations {MX R0}
set strip_utilization 0.60
set channel_rows 28
set strip_min_rows 16
set tile_halo_x 1.08
set tile_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# strips by unit
set west_units {u_frame_launch u_step_timer u_core_reset u_port_reset u_line_join_west*}
set east_units {u_result_packer u_dac_reset u_line_join_east*}
set north_units {u_apb_slave u_apb_cdc u_cfg_ctrl u_apb_reset u_core_alive u_core_regs*}
set channel_registers {tile_rst_n*}
set scan_chain_clocks {8 clk 9 pclk}
set scan_strip_order {west north east}
set scan_band_width 1.08
set lockup_cell DLLx1_ASAP7_75t_R
set scan_cell_map {
  DFFHQNx1_ASAP7_75t SDFHx1_ASAP7_75t
  DFFHQNx2_ASAP7_75t SDFHx2_ASAP7_75t
  DFFHQNx3_ASAP7_75t SDFHx3_ASAP7_75t
}

# pins
set edge_pin_layer M4
set north_pin_layer M5
set south_pin_layer M5
set edge_pin_margin 1.0
set pin_separation 0.2
set channel_pins {rst_n clk scan_en}
set channel_pin_spacing 1.0
set west_pins_below {gate_state[31:0] src_data[35:0] src_valid src_tile[3:0]}
set west_pins_above {src_ready src_data[71:36] gate_state[63:32] scan_in[8] scan_in[9]}
set east_pins_middle {dac_data[15:0] dac_valid dac_data[31:16]}
set east_middle_span 40.0
set east_pins_above {scan_out[8] scan_out[9]}
set apb_pins {presetn pclk apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0]
  apb_prdata[31:0] apb_pready apb_pslverr}
set apb_pin_columns 2

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_straps_per_tile 12
set m5_pin_clearance 0.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_straps_per_tile 12
set mesh_strap_width 1.6
set mesh_strap_pitch 10.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set top_routing_layer M7
set place_density 0.70
set max_wire_length 80
set crossing_buffer BUFx12f_ASAP7_75t_R
set port_buffer BUFx6f_ASAP7_75t_R
set channel_repeater_distance 120.0
set report_path_count 20

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set trunk_buffer BUFx16f_ASAP7_75t_R
set column_buffer BUFx12f_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_repeater_distance 120.0
# clock wires as extracted on the routed trunk and feeds, which the router lays on M6 and M7
# (scripts/clock_wire_rc.py: 1,247 um over ten nets, kohm and fF a micrometre)
set clock_wire_resistance 0.0148
set clock_wire_capacitance 0.1445
set root_branches {north}
set leaf_max_skew 30
set max_clock_pads 40
set clock_pad_tolerance 20
set clock_leaf_diameter 10
set clock_leaf_size 24
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 5
set hold_margin 5
# the port budgets count from the register nearest the mean clock arrival, which
# the constraints choose when they are read
set reread_constraints 0
set hold_repair_options {}
set capture_inputs {gate_state* src_valid src_tile* src_data*}

# views
# reset inputs whose setup arcs are moved to the bound of the constraints
set bounded_reset_inputs {}

# routing
set routing_adjustment 0.25
set stub_length 0.120

# finish
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set physical_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*}

# eco
set eco_hold_margin 2
