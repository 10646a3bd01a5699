# laypnr's own commands in the tile ECO's layout scripts

# opens, dead ends and rings of wire, which drt::check_drc does not count; the ECO's router
# trims the wires of pins that it removed, and this proves that nothing was left
proc wiring_faults {} {
  check_wiring
}
