# Checks of the placed design, then its DEF and netlist for later steps and sign-off
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set failures {}

# Constraints as the flow reads them. A name that matches nothing, or a command
# that it leaves empty, is only a warning of the reader.
tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|names nothing|matches nothing|ERROR} $line]} {
    puts $line
    lappend failures "constraints: $line"
  }
}

# Every endpoint constrained, every register clocked
tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set findings [lsearch -all -inline -regexp [split $messages \n] {^Warning: There (is|are) }]
if {[llength $findings] > 0} {
  puts $messages
  foreach finding $findings {
    lappend failures "check_setup: $finding"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Supplies
if {[catch {source $::env(FLOW_SCRIPTS)/supply_check.tcl} message]} {
  lappend failures "supplies: $message"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 940 "[llength $failures] checks of the placed design failed."
}
utl::info FLW 941 "Constraints, placement and supplies of the placed design pass."

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
