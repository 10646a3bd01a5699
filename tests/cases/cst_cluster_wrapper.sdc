# the cluster's clocks, at its pins
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
# propagated, so that each arc keeps the views' own clock insertion, as the chip sees it at the pins
set_propagated_clock [get_clocks {clk pclk}]

# drivers and loads
set wrapper_data_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* rst_n scan_en scan_in*
  gate_state* src_valid src_tile* src_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $wrapper_data_inputs
set_load 10 [all_outputs]

# port delays
# every port sits at the clock edge, so that an input's setup slack reads as the latest arrival
# after the edge at the cluster's clock pin, and an output's arrival as its delay from that edge
set wrapper_apb_ports [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set wrapper_core_ports [get_ports {rst_n scan_en gate_state* src_valid src_tile* src_data* scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay -clock pclk 0 $wrapper_apb_ports
set_input_delay -clock clk 0 $wrapper_core_ports
set_output_delay -clock pclk 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_output_delay -clock clk 0 [get_ports {dac_valid dac_data* src_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# reset inputs
# bounded as the cluster's constraints bound them, since rst_n also reaches a synchronizer on pclk
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
