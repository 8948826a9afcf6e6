# Clock insertion and skew by region, and the clock latency of the worst paths, at one corner
source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session, because with several loaded the latency of a
# propagated clock mixes them. The stock Liberty script unsets a variable
# named corner, so ours has another name.
set report_corner $::env(CLOCK_REPORT_CORNER)
set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed layout, from the flow's database or from a DEF
set layout $::env(CLOCK_REPORT_DB)
if {![file readable $layout]} {
  utl::error FLW 990 "Layout $layout is missing."
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  set lefs $::env(SC_LEF)
  if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Extracted wires: a SPEF of this corner, such as sign-off's, or else the
# flow's own extraction of the layout
set spef_variable CLOCK_REPORT_SPEF_[string toupper $report_corner]
if {[env_var_exists_and_non_empty $spef_variable]} {
  set spef $::env($spef_variable)
  if {![file readable $spef]} {
    utl::error FLW 991 "Parasitics $spef are missing."
  }
} else {
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set spef [file rootname $::env(CLOCK_REPORT_FILE)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# The timer reads hierarchical names with the divider /, which the flow's and
# sign-off's extraction both declare
set divider ""
set channel [open $spef]
for {set line_number 0} {$line_number < 40 && [gets $channel line] >= 0} {incr line_number} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider ne "/"} {
  utl::error FLW 992 "Parasitics $spef declare the divider '$divider', not /."
}
proc read_wires {spef} {
  if {[catch {read_spef $spef} message]} {
    utl::error FLW 993 "Parasitics $spef could not be read: $message"
  }
}
read_wires $spef

# Functional mode with scan off, as sign-off times it
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
set sdc $::env(CLOCK_REPORT_SDC)
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints' port budgets asked for arrivals before their loads were set,
# and the timer keeps the wires' reduced models from then until they are read again.
read_wires $spef

# Every net with a load must have its wires. A driver without a load has none
# in the file, such as the buffer of an input that the logic leaves unread.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set counts {}
set drivers {}
set listing ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    dict set counts unannotated $count
    set listing unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    dict set counts partial $count
    set listing partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing eq "unannotated"} {
    lappend drivers $name
  } elseif {[regexp {^\s+(\S+)} $line] && $listing eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 994 "Unexpected line in the annotation report: $line"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [llength $drivers] != [dict get $counts unannotated]} {
  utl::error FLW 994 "The annotation report could not be read."
}
set unloaded 0
set missing {}
foreach name $drivers {
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    utl::error FLW 994 "Driver $name of the annotation report is not in the design."
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net] == 1} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || [dict get $counts partial] > 0} {
  utl::error FLW 995 [format "%d loaded nets without wires and %d partly without, such as %s, in %s." \
    [llength $missing] [dict get $counts partial] [lrange $missing 0 4] $spef]
}

# Report times are in the library's unit, the path objects' in seconds
set unit_ps [expr {[sta::unit_scale time] / 1e-12}]
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Region of each register, from the groups of the floorplan's fences.
# Registers outside every fence count as the channel.
set regions [lmap region [$block getRegions] {$region getName}]
if {[llength $regions] == 0} {
  utl::error FLW 996 "Layout $layout has no regions."
}
set order [concat [lsearch -all -inline -not -regexp $regions {^engine_}] \
  [lsort -dictionary [lsearch -all -inline -regexp $regions {^engine_}]] channel]
set clocks [lsort [lmap clock [all_clocks] {
  if {[$clock is_virtual]} continue
  get_name $clock
}]]
set arrivals [dict create]
set counted [dict create]
foreach clock $clocks {
  set pins [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
  if {[llength $pins] == 0} {
    utl::error FLW 997 "Clock $clock reaches no register."
  }
  foreach pin $pins {
    set group [[sta::sta_to_db_inst [$pin instance]] getGroup]
    set region [expr {$group eq "NULL" ? "channel" : [[$group getRegion] getName]}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 997 "Clock pin [get_full_name $pin] has no arrival."
    }
    dict lappend arrivals [list $clock $region] [expr {$arrival * $unit_ps}]
    dict incr counted $region
  }
}
foreach region $regions {
  if {![dict exists $counted $region]} {
    utl::error FLW 996 "Region $region holds no register."
  }
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "Clocks of [$block getName] at the $report_corner corner"
puts $report "layout $layout"
puts $report "parasitics $spef"
puts $report "constraints $sdc"
puts $report "drivers without a load and without wires $unloaded"
puts $report ""
puts $report "Clock pin arrival of the rising edge at each register, late, in ps"
puts $report [format "%-6s %-9s %9s %9s %9s %9s %9s" clock region registers min max mean skew]
foreach clock $clocks {
  foreach region $order {
    if {![dict exists $arrivals [list $clock $region]]} {
      continue
    }
    set values [dict get $arrivals [list $clock $region]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-6s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock $region [llength $values] \
      $low $high $mean [expr {$high - $low}]]
  }
  set values [concat {*}[dict values [dict filter $arrivals key [list $clock *]]]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-6s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock all [llength $values] \
    $low $high $mean [expr {$high - $low}]]
}

# Launch latency is the arrival at the startpoint's clock pin, capture latency
# the arrival at the endpoint's, both without the edge's time. A port has no
# clock pin, and a maximum delay that ignores clock latency counts none.
foreach {side title arrival_property} {
  max "Ten worst setup checks, in ps" arrival_max_rise
  min "Ten worst hold checks, in ps" arrival_min_rise
} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]
  if {[llength $ends] < 10} {
    utl::error FLW 998 "Only [llength $ends] constrained paths at the $report_corner corner."
  }
  puts $report ""
  puts $report $title
  puts $report [format "%-4s %-8s %8s %-6s %8s %-6s %8s %7s %s %s" rank check slack launch latency capture \
    latency crpr startpoint endpoint]
  set rank 0
  foreach end $ends {
    incr rank
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set launch_clock [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
    set capture_clock [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]
    set launch_latency -
    set capture_latency -
    if {![$end is_path_delay]} {
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
          set launch_latency [format %.1f [expr {[get_property $pin $arrival_property] * $unit_ps}]]
          break
        }
      }
      if {$capture_clock ne "-"} {
        set capture_latency [ps [$end target_clk_delay]]
      }
    }
    set check [expr {[$end is_path_delay] ? ($side eq "max" ? "max_delay" : "min_delay") : [$end check_role]}]
    puts $report [format "%-4d %-8s %8s %-6s %8s %-6s %8s %7s %s %s" $rank [string map {" " _} $check] \
      [ps [$end slack]] $launch_clock $launch_latency $capture_clock $capture_latency [ps [expr {abs([$end crpr])}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $report
utl::info FLW 999 "Clock report of the $report_corner corner in $::env(CLOCK_REPORT_FILE)."
