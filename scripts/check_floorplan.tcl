# Floorplan and scan targets of one level, held against its floorplan or its placed design
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CHECK_STAGE)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/[dict get {floorplan 2_floorplan.odb placed 3_place.odb} $stage]"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(RESULTS_DIR)/[dict get {floorplan 2_floorplan.sdc placed 3_place.sdc} $stage]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failed 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

# The specification's targets
set utilization_target 58.0
set utilization_tolerance 1.0
set aspect_target 5.0
set aspect_tolerance 0.05
set chain_clocks {clk clk clk clk clk clk clk hclk}
set limits [read [open $::env(LIMITS_FILE)]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
set top_supply_layer [expr {[regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> layer] ? $layer : "M9"}]

set die [$block getDieArea]
set core [$block getCoreArea]

if {$stage eq "floorplan"} {
  # Starting utilization: the cells with scan flops over the core, taps aside
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set utilization [expr {100.0 * $area / ([$core dx] / $dbu * [$core dy] / $dbu)}]
  if {[env_var_exists_and_non_empty UTILIZATION_CEILING]} {
    # A level in another's outline starts where its netlist puts it, below the ceiling that the plan derives
    result utilization [expr {$utilization <= $::env(UTILIZATION_CEILING)}] \
      [format "%.2f%% of the core, ceiling %.1f%%" $utilization $::env(UTILIZATION_CEILING)]
  } else {
    result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f%% of the core, target %.0f%%" $utilization $utilization_target]
  }

  foreach {name box} [list die $die core $core] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    result "${name}_aspect" [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
      [format "%.2f x %.2f um, %.3f to 1" [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] $aspect]
  }

  # Regions from west to east, engines over the full core height
  set names {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend names [list [$box xMin] [$region getName] $box]
  }
  set order [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
  result region_order [string match "west middle engine_*" $order] $order
  foreach entry $names {
    lassign $entry x name box
    if {[string match engine_* $name]} {
      result "${name}_height" [expr {[$box yMin] == [$core yMin] && [$box yMax] == [$core yMax]}] \
        [format "%.2f to %.2f um" [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }

  # Each region about as full as the core, with scan flops; the synthesized
  # area of its units, without them, is shown beside
  set csv [open $::env(HIER_AREA_FILE)]
  gets $csv header
  set columns [split $header ,]
  set synthesized [dict create]
  while {[gets $csv line] >= 0} {
    set row [dict create {*}[join [lmap column $columns value [split $line ,] {list $column $value}]]]
    set unit [dict get $row instance]
    if {[regexp {^gen_engine\[([0-9]+)\]\.u_engine$} $unit -> engine]} {
      set region engine_$engine
    } elseif {$unit in {u_regs u_config_sync u_status_sync u_reset_sync}} {
      set region west
    } elseif {[string match u_* $unit]} {
      set region middle
    } else {
      continue
    }
    if {![dict exists $synthesized $region]} {
      dict set synthesized $region 0.0
    }
    dict set synthesized $region [expr {[dict get $synthesized $region] + [dict get $row area_um2]}]
  }
  close $csv
  foreach entry $names {
    lassign $entry x name box
    set placed 0.0
    foreach inst [[lindex [[$block findRegion $name] getGroups] 0] getInsts] {
      set master [$inst getMaster]
      set placed [expr {$placed + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set box_area [expr {[$box dx] / $dbu * [$box dy] / $dbu}]
    set fill [expr {100.0 * $placed / $box_area}]
    set synthesized_fill [expr {[dict exists $synthesized $name] ? 100.0 * [dict get $synthesized $name] / $box_area : 0.0}]
    result "${name}_fill" [expr {abs($fill - $utilization) <= 3.0}] \
      [format "%.1f%% with scan flops, %.1f%% by the units' synthesized area" $fill $synthesized_fill]
  }

  # Signal layers and the grid's top layer
  result signal_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
  set tech [[ord::get_db] getTech]
  set top_level 0
  set top_name ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_name [$layer getName]
        }
      }
    }
  }
  result grid_top_layer [expr {$top_name eq $top_supply_layer}] "$top_name, target $top_supply_layer"
}

if {$stage eq "placed"} {
  # Pin sides
  set middle [lindex [[$block findRegion middle] getBoundaries] 0]
  set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  set misplaced {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } else {
      set side east
    }
    set over_middle [expr {[$box xMin] >= [$middle xMin] && [$box xMax] <= [$middle xMax]}]
    if {[string match s_axis_* $name]} {
      set ok [expr {$side eq "north" && $over_middle}]
    } elseif {[string match m_axis_* $name]} {
      set ok [expr {$side eq "south" && $over_middle}]
    } else {
      set ok [expr {$side eq "west"}]
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      set ok 0
    }
    if {!$ok} {
      lappend misplaced "$name ($side, [[$box getTechLayer] getName])"
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "stream input north and output south over the middle region, the rest west"}]

  # Region members inside their regions
  set outside 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
          incr outside
        }
      }
    }
  }
  result region_members [expr {$outside == 0}] "$outside cells outside their region"

  # Scan chains, traced from each scan_in through buffers and scan flops
  set data_pin $::env(SCAN_DATA_PIN)
  set output_pins $::env(SCAN_OUTPUT_PINS)
  set clock_of [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    foreach cell [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
      dict lappend clock_of [string map {\\ {}} [get_full_name $cell]] $clock
    }
  }
  proc scan_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend found [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $::env(SCAN_DATA_PIN)} {
          lappend found [list flop $inst]
          continue
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
    return $found
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm $data_pin] ne "NULL"} {
      incr scan_flops
    }
  }
  set stitched 0
  set chain_faults {}
  foreach chain [lsort -integer [lsearch -all $chain_clocks *]] {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
      if {$length > $scan_flops} {
        lappend chain_faults "chain $chain runs in a loop"
        break
      }
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain breaks after $length flops"
        break
      }
      set next [scan_next $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
        break
      }
      if {[llength $flops] != 1} {
        lappend chain_faults "chain $chain forks or ends elsewhere after $length flops, at [lmap item $next {lindex $item 1}]"
        break
      }
      set inst [lindex $flops 0 1]
      set name [string map {\\ {}} [$inst getName]]
      set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : {}}]
      if {$clocks ne $clock} {
        lappend chain_faults "chain $chain holds $name clocked by {$clocks}"
      }
      incr length
      set last $inst
      set net "NULL"
      foreach pin $output_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
    incr stitched $length
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "     chain %d: %s, %d flops" $chain $clock $length]
  }
  result scan_chains [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "[llength $chain_clocks] chains hold all $scan_flops scan flops, each on one clock"}]

  # Scan enable through a buffer tree
  proc clock_gate {inst} {
    foreach pattern $::env(CLOCK_GATE_CELLS) {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  set fanout 0
  set reached 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::env(SCAN_ENABLE_PIN) && [$inst findITerm $data_pin] ne "NULL"} {
        incr reached
      } elseif {![clock_gate $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  result scan_enable_tree [expr {$reached == $scan_flops && $fanout <= 4 * $::env(SCAN_ENABLE_FANOUT)}] \
    "reaches $reached of $scan_flops scan flops, largest fanout $fanout"

  # Test pins of the clock gates, traced back through buffers and inverter pairs to a port: the RTL's unit gates on
  # test_mode, every inferred gate on scan_en, so that it is open in scan shift and follows its enable in the
  # test_mode run
  proc port_behind_buffers {net} {
    set inverted 0
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return ""
      }
      set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
      set net NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    }
    return ""
  }
  set unit_gates 0
  set inferred_gates 0
  set gate_faults {}
  foreach inst [$block getInsts] {
    if {![clock_gate $inst]} {
      continue
    }
    if {[string match $::env(CLOCK_UNIT_GATES) [$inst getName]]} {
      incr unit_gates
      set wanted test_mode
    } else {
      incr inferred_gates
      set wanted scan_en
    }
    set port [port_behind_buffers [[$inst findITerm $::env(CLOCK_GATE_TEST_PIN)] getNet]]
    if {$port ne $wanted} {
      lappend gate_faults "[$inst getName] on [expr {$port eq "" ? "logic, a tie or an inversion" : $port}]"
    }
  }
  result clock_gate_tests [expr {[llength $gate_faults] == 0}] \
    [expr {[llength $gate_faults] ? [join [lrange $gate_faults 0 4] "; "] : \
      "$unit_gates unit gates on test_mode, $inferred_gates inferred gates on scan_en"}]
}

if {$failed > 0} {
  utl::error FLW 950 "$failed floorplan and scan targets missed."
}
