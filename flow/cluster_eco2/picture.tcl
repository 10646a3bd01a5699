source [file join [file dirname [info script]] .. cluster settings.tcl]

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $results_dir/8_eco.def
set block [ord::get_db_block]

proc listed_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#|^\s*$}]
  close $channel
  return $lines
}

# the supply mesh is left out to show the strips and channel
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] { odb::dbSWire_destroy $swire }
}

# spares left unused, spares used, and the edited gates with the changed nets
set used [listed_lines $results_dir/used_spares.txt]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  select -type Inst -name [$inst getName] -highlight [expr {[$inst getName] in $used ? 1 : 0}]
}
foreach line [listed_lines $::env(REPORTS_DIR)/1_change.rpt] {
  if {[regexp {^\s+connect (\S+)/[^/ ]+ to } $line -> name]} { select -type Inst -name $name -highlight 2 }
}
foreach line [listed_lines $results_dir/changed_nets.txt] {
  select -type Net -name [lindex $line 0] -highlight 2
}

# both edits lie at the west end of the north strip, so the picture shows that corner, with the
# routing of every other net hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
save_image -resolution 0.04 -area [list 0 [expr {$top - 12}] 60 $top] $results_dir/8_eco_change.png
