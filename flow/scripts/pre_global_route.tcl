# Layer capacity, then the clock taps balanced on a first global route. The
# ECO reads the layer capacity alone, since it times on sign-off's wires.
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
if {[env_var_exists_and_non_empty CLOCK_TRUNK] && $::env(CLOCK_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/clock_tap_balance.tcl
}
