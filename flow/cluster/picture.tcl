source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $results_dir/$::env(STAGE).def

# the supply mesh covers the whole cluster, so it is left out to show the strips and channel
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution 0.5 $results_dir/$::env(STAGE).png
