# the 1 GHz grade's tile, over the release's settings

# floorplan
# release 1.1's outline, so that the grade is a drop-in; pins follow from it
set fixed_outline {57.024 114.480}

# clock tree
# LVT buffers, since the cluster's insertion leaves the tile's latest register at SS 291 ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set port_branch_buffer BUFx12f_ASAP7_75t_L
