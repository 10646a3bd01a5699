set cst_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set cst_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set cst_mode $::SIGNOFF_MODE }
set cst_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
# the 1 GHz grade's constraints set cst_func_period and then source this file; release
# 1.0's and 1.1's cluster runs at 900 MHz
if {![info exists cst_func_period]} { set cst_func_period 1111 }
set cst_core_period [dict get [list func $cst_func_period shift 10000] $cst_mode]
set cst_apb_period 10000
create_clock -name clk -period $cst_core_period [get_ports clk]
create_clock -name pclk -period $cst_apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {$cst_tree_built} { set_propagated_clock [get_clocks {clk pclk}] }

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# scan_en is tied low in functional operation and high while the chains shift,
# so each mode times one setting of the scan muxes and of the clock gates' test enables.
set_case_analysis [dict get {func 0 shift 1} $cst_mode] [get_ports scan_en]

# drivers and loads
# the cluster's timing views are written with SDC_DRIVERS=0, because a driving
# cell on clk would be counted into every arc of the views.
set cst_drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set cst_drivers $::env(SDC_DRIVERS) }
if {[info exists ::SDC_DRIVERS]} { set cst_drivers $::SDC_DRIVERS }
if {$cst_drivers} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
set_load 10 [all_outputs]

# crossings between clk and pclk
# the APB side holds address, data and direction while the request is up, and
# the core reads them two synchronizer stages after the request, so one clk
# period bounds every path into the core domain.
set_max_delay -ignore_clock_latency $cst_core_period -from [get_clocks pclk] -to [get_clocks clk]
# the core holds read data and status while the acknowledge is up, and the APB
# side reads them two pclk stages later, so one pclk period bounds the way back.
set_max_delay -ignore_clock_latency $cst_apb_period -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so hold into the core is not defined; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same holds for the way back into the APB domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# reset inputs
# rst_n asserts its reset synchronizers asynchronously, on clk and on pclk,
# and is released through them, so one clk period bounds it.
set_max_delay -ignore_clock_latency $cst_core_period -from [get_ports rst_n]
# the asynchronous assertion of rst_n has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# presetn asserts the APB reset synchronizer asynchronously and is released
# through it, so one pclk period bounds it.
set_max_delay -ignore_clock_latency $cst_apb_period -from [get_ports presetn]
# the asynchronous assertion of presetn has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

source /opt/signoff/sdc.tcl
set cst_apb [at_mean_arrival pclk]
set cst_core [at_mean_arrival clk]

# the reset inputs get a delay only so that no input is left without one, and the bounds
# above govern their paths. The delay names no reference register, because its clock
# latency would count into the arrival while the bound leaves latency out, which took the
# insertion delay off the period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# apb
# half the pclk period on each side, from the mean pclk arrival at the registers
set cst_apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set cst_apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$cst_apb -max 5000 $cst_apb_inputs
set_input_delay {*}$cst_apb -min 0 $cst_apb_inputs
set_output_delay {*}$cst_apb -max 5000 $cst_apb_outputs
set_output_delay {*}$cst_apb -min 0 $cst_apb_outputs

# gate states, sources and dac stream
set cst_capture_inputs [get_ports {gate_state* src_valid src_tile* src_data*}]
set cst_stream_outputs [get_ports {dac_valid dac_data* src_ready}]
set_input_delay {*}$cst_core -max 610 $cst_capture_inputs
set_input_delay {*}$cst_core -min 0 $cst_capture_inputs
set_output_delay {*}$cst_core -max 555 $cst_stream_outputs
set_output_delay {*}$cst_core -min 0 $cst_stream_outputs

# scan
# bit 9 of each scan port is the chain on pclk, the other bits the chains on clk.
set cst_core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set cst_core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$cst_core -max 390 $cst_core_scan_inputs
set_input_delay {*}$cst_core -min 0 $cst_core_scan_inputs
set_output_delay {*}$cst_core -max 390 $cst_core_scan_outputs
set_output_delay {*}$cst_core -min 0 $cst_core_scan_outputs
set_input_delay {*}$cst_apb -max 390 [get_ports {scan_in[9]}]
set_input_delay {*}$cst_apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cst_apb -max 390 [get_ports {scan_out[9]}]
set_output_delay {*}$cst_apb -min 0 [get_ports {scan_out[9]}]
# the chains shift only while scan_en is high, which func holds low, so nothing reads
# scan_out there. Its paths start at lockup latches that open on the falling edge and
# are timed in shift.
if {$cst_mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

