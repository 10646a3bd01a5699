# the tile of the 1 GHz grade: release 1.1's constraints with clk at 1.000 ns in func, and
# the scan outputs' func budget counted from the falling edge that launches them
# (the 1 GHz grade's design review, finding G2)
set cst_func_period 1000
set cst_scan_out_from_fall 1
source [file join [file dirname [info script]] cst_tile.sdc]
unset cst_func_period cst_scan_out_from_fall
