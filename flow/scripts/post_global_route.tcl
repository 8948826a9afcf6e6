# Antenna repair with a margin below the rule, since detailed routing
# lengthens some wires beyond their global routes
if {[env_var_exists_and_non_empty ANTENNA_RATIO_MARGIN]} {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
  estimate_parasitics -global_routing
}
