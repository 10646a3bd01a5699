# laypnr's own options on the OpenROAD commands of the tile's layout scripts

# -max_skew bounds the skew that laypnr's tree builder would otherwise spend on timing;
# unbounded, it clocked the port branch 10 ps ahead of the mean to save hold cells
lappend clock_tree_options -max_skew $clock_max_skew

# -case_ports lets repair_design buffer scan_en, which both modes hold constant
lappend design_repair_options -case_ports
