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

# obstructions cut back to the outline
# the abstract covers the block's bounding box, and the outer rails and their vias reach up to
# 23 nm past the south and north edges, so that cover would stand in front of the south pins,
# where the cluster's router cannot reach them; beyond the outline only the supply shapes stay
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set beyond {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      foreach shape [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}] {
        set layer [[$shape getTechLayer] getName]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        foreach part [list \
            [list $x0 $y0 $x1 [expr {min($y1, [$die yMin])}]] [list $x0 [expr {max($y0, [$die yMax])}] $x1 $y1] \
            [list $x0 $y0 [expr {min($x1, [$die xMin])}] $y1] [list [expr {max($x0, [$die xMax])}] $y0 $x1 $y1]] {
          lassign $part a b c d
          if {$c > $a && $d > $b} { dict lappend beyond $layer $part }
        }
      }
    }
  }
}
proc lef_rect {box} {
  format "     RECT  %s ;" [join [lmap value $box {format %.3f [expr {double($value) / $::dbu}]}] " "]
}
set channel [open $views_dir/$design.lef]
set lef [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef obs_section obs]} { fail "the abstract has no obstructions" }
set covered [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} $obs] {set name}]
set layers [lsort -unique [concat $covered [dict keys $beyond]]]
set lines {}
foreach layer $layers {
  lappend lines "    LAYER $layer ;"
  if {$layer in $covered} { lappend lines [lef_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] }
  if {![dict exists $beyond $layer]} { continue }
  set kept {}
  foreach box [lsort -command {apply {{a b} {
      expr {([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1]) -
            ([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1])}}}} [lsort -unique [dict get $beyond $layer]]] {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach other $kept {
      lassign $other a b c d
      if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} { set inside 1; break }
    }
    if {!$inside} { lappend kept $box; lappend lines [lef_rect $box] }
  }
}
set lef [string map [list $obs_section "\n  OBS\n[join $lines \n]\n  END\n"] $lef]
set channel [open $views_dir/$design.lef w]
puts -nonewline $channel $lef
close $channel
puts "abstract: obstructions within the outline, and [llength [concat {*}[dict values $beyond]]] supply shapes beyond it"

write_sdc $views_dir/$design.sdc
