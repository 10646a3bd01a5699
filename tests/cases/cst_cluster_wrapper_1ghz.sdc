# the cluster's clocks at its pins in the 1 GHz grade
set wrapper_period 1000
source [file join [file dirname [info script]] cst_cluster_wrapper.sdc]
unset wrapper_period
