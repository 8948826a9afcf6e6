# Port budgets against the built tree, then setup and hold repair on the placement.
# The port delays refer to the register nearest each clock's mean arrival, which
# only exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty CLOCK_PORT_ROOT_PORTS]} {
  source $::env(FLOW_SCRIPTS)/clock_port_root.tcl
}
source $::env(FLOW_SCRIPTS)/clock_region_join.tcl
read_sdc $::env(CLOCK_TREE_SDC)
if {[env_var_exists_and_non_empty CLOCK_TREE_DONT_USE]} {
  unset_dont_use $::env(CLOCK_TREE_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sizing may change a cell's footprint here, as it does at global routing,
# since detailed placement follows. IHP's footprint rule then held a chain of
# the smallest repeaters on a coefficient bus and cost 0.13 ns after routing.
estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# Buffers that repair placed inside a region join it before legalization
source $::env(FLOW_SCRIPTS)/region_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
