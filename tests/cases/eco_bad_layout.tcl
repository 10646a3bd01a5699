# the leaf clock buffer of one west port register, resized from BUFx6f to BUFx2
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set register [$block findInst {u_ports/west_data_q\[11\]$_DFF_P_}]
if {$register eq "NULL"} {
  puts "eco_bad_layout: no register u_ports/west_data_q\[11\]"
  exit 1
}
set driver ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
set smaller [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$driver eq "" || $smaller eq "NULL" || ![$driver swapMaster $smaller]} {
  puts "eco_bad_layout: the clock buffer of u_ports/west_data_q\[11\] was not resized"
  exit 1
}
write_db $::env(PROBE_OUT)
puts "eco_bad_layout: [$driver getName] resized to BUFx2_ASAP7_75t_R in $::env(PROBE_OUT)"
