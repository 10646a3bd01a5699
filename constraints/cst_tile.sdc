set cst_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set cst_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set cst_mode $::SIGNOFF_MODE }
set cst_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
# the 1 GHz grade's constraints set cst_func_period and cst_scan_out_from_fall and then
# source this file; release 1.0's and 1.1's tile runs at 900 MHz
if {![info exists cst_func_period]} { set cst_func_period 1111 }
if {![info exists cst_scan_out_from_fall]} { set cst_scan_out_from_fall 0 }
set cst_period [dict get [list func $cst_func_period shift 10000] $cst_mode]
create_clock -name clk -period $cst_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$cst_tree_built} { set_propagated_clock [get_clocks clk] }

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# scan_en is tied low in functional operation and high while the chains shift,
# so each mode times one setting of the scan muxes and of the clock gate's test enable.
set_case_analysis [dict get {func 0 shift 1} $cst_mode] [get_ports scan_en]

# drivers and loads
# the timing views of the tile are written with SDC_DRIVERS=0, because a driving
# cell on clk would be counted into every arc of the views.
set cst_drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set cst_drivers $::env(SDC_DRIVERS) }
if {[info exists ::SDC_DRIVERS]} { set cst_drivers $::SDC_DRIVERS }
if {$cst_drivers} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
set_load 10 [all_outputs]

# port budgets
# both modes keep the 390 ps budgets, so the scan ports are timed like the data
# ports beside them and need no exception in func.
# the -50 ps minimum on west and east inputs is the earliest launch of an abutted
# neighbor at the fast corner, less the skew allowed between neighbors' port registers.
source /opt/signoff/sdc.tcl
set cst_outside [at_mean_arrival clk]
set cst_edge_inputs [get_ports -filter "direction == input && name !~ w_scan_in*" {w_* e_*}]
set cst_scan_inputs [get_ports w_scan_in*]
set cst_south_inputs [get_ports {rst_n scan_en}]

set_input_delay {*}$cst_outside -max 390 $cst_edge_inputs
set_input_delay {*}$cst_outside -min -50 $cst_edge_inputs
# w_scan_in is driven by the western neighbor's lockup latch, which opens on the falling
# edge, so its earliest change counts from that edge. Counted from the rising edge, hold
# repair padded these inputs with delay cells that took the scan joints' half-period.
set_input_delay {*}$cst_outside -max 390 $cst_scan_inputs
set_input_delay {*}$cst_outside -clock_fall -min -50 -add_delay $cst_scan_inputs
set_input_delay {*}$cst_outside -max 390 $cst_south_inputs
set_input_delay {*}$cst_outside -min -50 $cst_south_inputs
set cst_scan_outputs [get_ports e_scan_out*]
if {$cst_scan_out_from_fall && $cst_mode eq "func"} {
  # e_scan_out is launched by a lockup latch that opens on the falling edge. In func scan_en
  # holds every scan mux on its data input, so the neighbour's scan flops take nothing from
  # this pin, and its budget counts from the edge that launches it, as w_scan_in's earliest
  # change already does. The real joint, latch to the neighbour's scan flop, is timed by
  # the cluster's flat timing.
  set cst_data_outputs [get_ports -filter "direction == output && name !~ e_scan_out*" *]
  set_output_delay {*}$cst_outside -max 390 $cst_data_outputs
  set_output_delay {*}$cst_outside -min 0 $cst_data_outputs
  set_output_delay {*}$cst_outside -clock_fall -max 390 $cst_scan_outputs
  set_output_delay {*}$cst_outside -clock_fall -min 0 $cst_scan_outputs
} else {
  set_output_delay {*}$cst_outside -max 390 [all_outputs]
  set_output_delay {*}$cst_outside -min 0 [all_outputs]
}
