# laypnr's own commands for the cluster's layout scripts

# the clock stage estimates every wire from the values of set_wire_rc, as OpenROAD does;
# laypnr's default model forecasts clock nets on its own layer values, which read the routed
# trunk 58 ps slower than extraction, and ignores the clock wire values that the flow sets
proc estimate_from_wire_values {} {
  set_estimate_model openroad
}
