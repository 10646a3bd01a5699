source [file join [file dirname [info script]] .. tile settings.tcl]

read_lef $tech_lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} { read_lef $lef }
}
read_def $results_dir/11_eco.def

# the spares, the used ones apart with the nets the change routed, which the picture can only
# mark from the GUI's own session
set used {}
set channel [open $results_dir/used_spares.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} { lappend used [string trim $line] }
}
close $channel
set changed {}
set channel [open $results_dir/changed_nets.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2 && ![string match #* $line] && ![string match spare_* [lindex $line 0]]} { lappend changed [lindex $line 0] }
}
close $channel
select -type Inst -name {spare_*} -highlight 0
foreach name $used { select -type Inst -name $name -highlight 1 }
foreach name $changed { select -type Net -name $name -highlight 1 }

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 2.5
save_image -resolution 0.25 -area [list -$margin -$margin \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]] $results_dir/11_eco.png
