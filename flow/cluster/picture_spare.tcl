source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $results_dir/8_eco.def

# the supply mesh is left out to show the strips and channel, and the spare groups are marked
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] { odb::dbSWire_destroy $swire }
}
select -type Inst -name {spare_*} -highlight 0

# the groups are small beside the tiles, so the picture shows the cells' outlines alone, with
# the routing hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -resolution 0.5 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $results_dir/8_eco_spares.png
