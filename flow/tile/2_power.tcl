source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M6 supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies
foreach net {VDD VSS} {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp -nocase -line {^.*(unconnected|error|fail).*$} $grid_log line]} {
    fail "power grid of $net: $line"
  }
}

# pins clear of straps
set block [ord::get_db_block]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} { continue }
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} { continue }
            if {[$box xMax] < [$wire xMin] || [$box xMin] > [$wire xMax]} { continue }
            if {[$box yMax] < [$wire yMin] || [$box yMin] > [$wire yMax]} { continue }
            fail "pin [$bterm getName] overlaps a [$net getName] strap on [$layer getName]"
          }
        }
      }
    }
  }
}

save_stage 2_power
