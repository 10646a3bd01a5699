# a copy of a spare layout with dont_touch taken off one spare gate
set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $tech_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $tech_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_db $::env(SPARE_DB)
set gate [[ord::get_db_block] findInst spare_g05_xor2]
if {$gate eq "NULL"} { puts "no spare_g05_xor2"; exit 1 }
$gate setDoNotTouch 0
write_db $::env(SPARE_COPY)
