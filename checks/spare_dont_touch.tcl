# dont_touch of the spares in a layout database, which a DEF does not carry
set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $tech_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $tech_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
if {[info exists ::env(SPARE_BLOCK_LEF)]} { read_lef $::env(SPARE_BLOCK_LEF) }
read_db $::env(SPARE_DB)

set gates 0
set flops 0
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_[a-z]\d\d_(\w+)$} [$inst getName] -> function]} { continue }
  set flop [expr {[string match sdff $function] || [string match rst? $function]}]
  if {$flop} { incr flops } else { incr gates }
  if {[$inst isDoNotTouch] == $flop} {
    lappend faults "[$inst getName] [expr {$flop ? "carries" : "lacks"}] dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {!$flop && $net ne "NULL" && [$iterm isInputSignal] && ![$net isDoNotTouch]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which lacks dont_touch"
    }
  }
}
if {$gates + $flops == 0} { lappend faults "no spare cell in $::env(SPARE_DB)" }
foreach fault [lrange $faults 0 4] { puts "FAIL: $fault" }
if {[llength $faults] > 0} {
  puts "SPARE FAIL dont_touch: [llength $faults] faults in $::env(SPARE_DB)"
  exit 1
}
puts "SPARE PASS dont_touch: $gates gates and ties with their tie nets carry dont_touch, $flops flip-flops are free, in $::env(SPARE_DB)"
