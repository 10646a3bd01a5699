source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan
source $results_dir/grid_offsets.tcl
set block [ord::get_db_block]
set tile_width [expr {double([[[lindex [tiles] 0] getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips and channel
# rails and M5 and M6 straps as in the tile, with the M5 straps clear of the tiles' south
# pins and an M6 pair along the middle of the channel
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid cluster -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid cluster -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid cluster -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset

# M7 over everything, and the M8 and M9 mesh to the bumps
add_pdn_stripe -grid cluster -layer M7 -width $m7_strap_width -pitch [expr {$tile_width / $m7_straps_per_tile}] \
  -offset [expr {$m5_offset + $tile_width / $m7_straps_per_tile / 4}]
add_pdn_stripe -grid cluster -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 4}]
add_pdn_stripe -grid cluster -layer M9 -width $mesh_strap_width -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 4}]

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# tiles
# the M7 straps take the current down onto the tiles' M6 supply pins
define_pdn_grid -name tiles -macro -cells $tile_cell -voltage_domains CORE \
  -halo [list $tile_halo_x $tile_halo_y $tile_halo_x $tile_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_supplies
foreach net {VDD VSS} {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp -nocase -line {^.*(unconnected|error|fail).*$} $grid_log line]} {
    fail "power grid of $net: $line"
  }
}

# tile supply pins reached
# every tile must take each rail from M7 through vias on its own M6 straps
set tech [ord::get_db_tech]
foreach tile [tiles] {
  set box [$tile getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { continue }
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} { continue }
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M6"} { incr vias }
      }
    }
    if {$vias == 0} { fail "[$tile getName] has no M6 to M7 via on $net_name" }
    dict set tile_vias [$tile getName] $net_name $vias
  }
}
puts "tile supply vias: [dict get $tile_vias [[lindex [tiles] 0] getName]] at each tile"

swap_scan_flops
save_stage 2_power
