# release 1.3's tile, over the release's settings: release 1.1's function in its outline,
# with spare cells for metal-only changes

# floorplan
set fixed_outline {57.024 114.480}

# spare cells
# 4 x 8 groups on a regular grid over the core, so that every site lies within 15 um
# (Manhattan) of a group's centre; each chain takes the flip-flops of two grid rows
source [file join [file dirname [info script]] .. spare_group.tcl]
set spare_grid {4 8}
set spare_max_distance 15.0

# clock tree
# LVT buffers, as in the 1 GHz grade: with RVT ones the 32 spare flip-flops took the latest
# register at SS to 293.1 ps, past the 291 ps that the cluster's insertion leaves the tile
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set port_branch_buffer BUFx12f_ASAP7_75t_L
