# Functional-mode timing of a saved stage at one corner, read as sign-off reads it:
# constraints from the built tree, setup and hold, clock skew, latency and slew
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(TIMING_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Wires as the stage knows them
if {[string match 4_* $::env(TIMING_STAGE)]} {
  source $::env(FLOW_SCRIPTS)/clock_wires.tcl
  estimate_parasitics -placement
} elseif {[string match 5_1_* $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_$::env(TIMING_CORNER).spef
  # Sign-off's extraction does not see metal fill. Its long nets read the
  # flow's capacitance without fill and 3 to 6% less than the flow's with it,
  # so this session leaves fill out, as sign-off does. The database keeps it.
  set fills [[ord::get_db_block] getFills]
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
  puts "Extraction without [llength $fills] fill shapes"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # Sign-off's corner factor on all capacitance, by the SPEF's unit
  if {[env_var_exists_and_non_empty WIRE_CAP_FACTORS]
      && [dict exists $::env(WIRE_CAP_FACTORS) $::env(TIMING_CORNER)]} {
    set factor [dict get $::env(WIRE_CAP_FACTORS) $::env(TIMING_CORNER)]
    set nominal [open $spef]
    set text [read $nominal]
    close $nominal
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
      error "stage_timing: $spef has no line *C_UNIT 1 PF to scale"
    }
    set spef [file rootname $spef]_scaled.spef
    set scaled [open $spef w]
    puts -nonewline $scaled $text
    close $scaled
    unset text
    puts "Capacitance of $spef scaled by $factor"
  }
  read_spef $spef
}

# Scan off, as in sign-off's functional mode
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(CLOCK_TREE_SDC)

set report [open $::env(TIMING_REPORT) w]
proc stage_line {channel text} {
  puts $text
  puts $channel $text
}
stage_line $report "$::env(TIMING_STAGE), functional mode at the $::env(TIMING_CORNER) corner"
foreach side {max min} {
  tee -variable line -quiet [list report_worst_slack -$side -digits 4]
  stage_line $report [string trim $line]
  tee -variable line -quiet [list report_tns -$side -digits 4]
  stage_line $report [string trim $line]
}

# Clock tree of each clock
foreach clock {clk hclk} {
  set slew 0.0
  set worst ""
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value > $slew} {
        set slew $value
        set worst [get_full_name $pin]
      }
    }
  }
  stage_line $report [format "clock %s mean arrival %.4f, largest clock pin slew %.4f at %s" \
    $clock [mean_clock_arrival $clock] $slew $worst]
}
tee -variable lines -quiet {report_clock_skew -setup -digits 4}
stage_line $report [string trim $lines]
tee -variable lines -quiet {report_clock_skew -hold -digits 4}
stage_line $report [string trim $lines]
tee -variable lines -quiet {report_clock_latency -digits 4}
stage_line $report [string trim $lines]

tee -variable lines -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
stage_line $report [string trim $lines]
tee -variable lines -quiet {report_design_area}
stage_line $report [string trim $lines]
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $::env(TIMING_REPORT).max
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $::env(TIMING_REPORT).min
