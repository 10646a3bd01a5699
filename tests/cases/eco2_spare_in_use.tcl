# a copy of a spare layout's database with one spare buffer in front of a flop's D, its
# dont_touch and its group's low tie net's lifted as a metal-only ECO leaves them
set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $tech_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $tech_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
if {[info exists ::env(SPARE_BLOCK_LEF)]} { read_lef $::env(SPARE_BLOCK_LEF) }
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set spare [$block findInst $::env(SPARE_NAME)]
set flop [$block findInst $::env(SPARE_FLOP)]
if {$spare eq "NULL" || $flop eq "NULL"} { puts "no $::env(SPARE_NAME) or no $::env(SPARE_FLOP)"; exit 1 }

set input [$spare findITerm A]
set data [$flop findITerm D]
set net [$data getNet]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$data disconnect
$input connect $net
set output [odb::dbNet_create $block $::env(SPARE_NAME)_Y]
$data connect $output
[$spare findITerm Y] connect $output
write_db $::env(SPARE_COPY)
