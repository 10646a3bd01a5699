# the cluster of the 1 GHz grade: release 1.1's constraints with clk at 1.000 ns in func
set cst_func_period 1000
source [file join [file dirname [info script]] cst_cluster.sdc]
unset cst_func_period
