# Functional-mode timing and cell mix of the placed design
source $::env(SCRIPTS_DIR)/load.tcl

# The slow corner alone, so that every figure below is its own
set ::env(CORNERS) [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Scan off, as in sign-off's functional mode
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
proc both {channel text} {
  puts $text
  puts $channel $text
}
both $report "Functional mode at the $::env(CORNERS) corner, wires estimated from the placement"
tee -variable line -quiet {report_worst_slack -max -digits 3}
both $report [string trim $line]
tee -variable line -quiet {report_tns -max -digits 3}
both $report [string trim $line]
tee -variable lines -quiet {report_checks -path_delay max -group_path_count 1 -format end}
both $report [string trim $lines]

# Cell mix by threshold voltage, without physical cells
if {[env_var_exists_and_non_empty VT_SUFFIXES]} {
  set mix [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    foreach {suffix name} $::env(VT_SUFFIXES) {
      if {[string match "*$suffix" [$master getName]]} {
        dict incr mix $name
        break
      }
    }
  }
  both $report "cells $cells"
  dict for {flavour count} $mix {
    both $report [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}
close $report

report_checks -path_delay max -group_path_count 20 -format end > $::env(TIMING_REPORT).ends
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $::env(TIMING_REPORT).paths
