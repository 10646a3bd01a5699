source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 11_eco
read_spef $results_dir/11_eco.spef
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# every west pin and its east partner on one layer at one height
set block [ord::get_db_block]
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [expr {[$box xMin] == 0 ? "west" : ([$box xMax] == [[$block getDieArea] xMax] ? "east" : "south")}]
  if {$edge ne "south"} {
    dict lappend heights "[[$box getTechLayer] getName] [expr {[$box yMin] + [$box yMax]}]" $edge
  }
}
dict for {place edges} $heights {
  if {[lsort $edges] ne {east west}} { fail "edge pins at $place have no partner: $edges" }
}

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_sdc $views_dir/$design.sdc
