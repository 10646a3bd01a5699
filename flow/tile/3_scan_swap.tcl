source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 2_power
swap_scan_flops
save_stage 3_scan_swap
