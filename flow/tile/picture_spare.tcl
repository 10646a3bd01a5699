source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} { read_lef $lef }
}
read_def $results_dir/11_eco.def

# the spare groups, which the picture can only mark from the GUI's own session
select -type Inst -name {spare_*} -highlight 0

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 2.5
save_image -resolution 0.25 -area [list -$margin -$margin \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]] $results_dir/11_eco_spares.png
