source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} { read_lef $lef }
}
read_def $results_dir/$::env(STAGE).def
save_image -resolution 0.25 $results_dir/$::env(STAGE).png
