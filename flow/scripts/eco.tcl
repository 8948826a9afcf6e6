# Setup repair of the routed layout on sign-off's parasitics, with new and resized cells placed and routed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]

# Sign-off's extracted wires, one file a corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# Functional mode, as sign-off times it. With both test controls free, paths
# that neither of sign-off's modes has read 1.6 ns short and take the repair's
# effort. The scan inputs keep their hold checks in this mode too.
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  tee -variable setup -quiet {report_worst_slack -max -digits 4}
  tee -variable hold -quiet {report_worst_slack -min -digits 4}
  tee -variable total -quiet {report_tns -max -digits 4}
  utl::info FLW 980 "$label: [string trim $setup], [string trim $total], [string trim $hold]."
}
eco_slack "Before the ECO"

# Filler cells and metal fill come back at the end
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 981 "$fills fill shapes removed."

# Cells, sizes, places and connections before the repair
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array unset before_master
array unset before_place
array unset before_pins
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before_master($name) [[$inst getMaster] getName]
  set before_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend held $name
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set before_pins([$net getName]) [eco_net_pins $net]
  }
}

# Routing layers and capacity as the flow sets them
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl

# Repair on the present wires. The clock tree and every placed cell stay.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_slack "After repair"

# New and resized cells
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed 0
foreach name [array names before_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 982 "[llength $changed] cells new or resized, $removed removed."

# Cells that repair moved without changing them go back, and the legalizer
# moves the new and resized cells instead.
set returned 0
foreach inst $unchanged {
  lassign $before_place([$inst getName]) x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr returned
  }
}
utl::info FLW 989 "$returned unchanged cells put back where they were."

# Only new and resized cells move. Unchanged cells are locked for the legalizer
# and placed again after it; the copies of protected bits stay locked throughout.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
source $::env(FLOW_SCRIPTS)/region_members.tcl
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Copies and unchanged cells where they were
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"
      || [list {*}[$inst getLocation] [$inst getOrient]] ne $before_place($name)} {
    utl::error FLW 983 "Locked cell $name was changed or moved."
  }
}
foreach inst $unchanged {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $before_place([$inst getName])} {
    utl::error FLW 984 "Unchanged cell [$inst getName] was moved."
  }
}

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [eco_net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 985 "$rerouted nets routed again."

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach inst $changed {
  set name [$inst getName]
  set old [expr {[info exists before_master($name)] ? $before_master($name) : "new"}]
  puts $report [format "%-60s %-20s %s" $name $old [[$inst getMaster] getName]]
}
close $report

# Routing of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
  utl::error FLW 986 "Antenna violations remain after the ECO, see eco_antennas.log."
}

# Filler cells and metal fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {[env_var_exists_and_non_empty FILL_CONFIG]} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
