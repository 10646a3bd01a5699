# dont_touch of the spares in a layout database, which a DEF does not carry
set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $tech_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $tech_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
if {[info exists ::env(SPARE_BLOCK_LEF)]} { read_lef $::env(SPARE_BLOCK_LEF) }
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set faults {}

# spares that an ECO used and the tie nets of their groups, which the ECO may leave without dont_touch
set used {}
set excused {}
if {[info exists ::env(SPARE_USED)]} {
  if {[catch {open $::env(SPARE_USED)} listing]} {
    puts "FAIL: no list of used spares $::env(SPARE_USED)"
    puts "SPARE FAIL dont_touch: the list of used spares cannot be read"
    exit 1
  }
  foreach line [split [read $listing] "\n"] {
    if {[string match "#*" [string trim $line]]} { continue }
    foreach name $line {
      if {[dict exists $used $name]} { lappend faults "$name is listed twice in $::env(SPARE_USED)"; continue }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^spare_[a-z]\d\d_\w+$} $name]} {
        lappend faults "$name of $::env(SPARE_USED) is not a spare cell of the database"
        continue
      }
      dict set used $name 1
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} { continue }
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
      if {$loads == 0} { lappend faults "$name drives nothing, so the spare is not in use" }
    }
  }
  close $listing

  # the ECO edits the tie nets of a used spare's own group only
  set groups {}
  foreach name [dict keys $used] {
    regexp {^spare_([a-z]\d\d)_} $name -> group
    dict set groups $group 1
  }
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]\d\d)_tie\w*$} [$inst getName] -> group] || ![dict exists $groups $group]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { dict set excused [$net getName] 1 }
    }
  }
}

set gates 0
set flops 0
set cell_faults {}
set net_faults {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]\d\d_(\w+)$} [$inst getName] -> function]} { continue }
  if {[dict exists $used [$inst getName]]} { continue }
  set flop [expr {[string match sdff $function] || [string match rst? $function]}]
  if {$flop} { incr flops } else { incr gates }
  if {[$inst isDoNotTouch] == $flop} {
    lappend cell_faults "[$inst getName] [expr {$flop ? "carries" : "lacks"}] dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {!$flop && $net ne "NULL" && [$iterm isInputSignal] && ![$net isDoNotTouch] &&
        ![dict exists $excused [$net getName]]} {
      lappend net_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which lacks dont_touch"
    }
  }
}
# a spare's own faults are printed before those of the nets on its pins
set faults [concat $faults $cell_faults $net_faults]
if {$gates + $flops == 0} { lappend faults "no spare cell in $::env(SPARE_DB)" }
foreach fault [lrange $faults 0 4] { puts "FAIL: $fault" }
if {[llength $faults] > 0} {
  puts "SPARE FAIL dont_touch: [llength $faults] faults in $::env(SPARE_DB)"
  exit 1
}
if {[info exists ::env(SPARE_USED)]} {
  puts "SPARE PASS dont_touch: $gates unused gates and ties with their tie nets carry dont_touch, $flops unused\
        flip-flops are free, [dict size $used] used spares and the [dict size $excused] tie nets of their groups\
        are excused, in $::env(SPARE_DB)"
} else {
  puts "SPARE PASS dont_touch: $gates gates and ties with their tie nets carry dont_touch, $flops flip-flops are free, in $::env(SPARE_DB)"
}
