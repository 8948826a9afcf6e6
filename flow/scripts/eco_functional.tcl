# Functional ECO on the routed, filled final layout: the edits of ECO_EDITS, placed, clocked, stitched and routed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_lap [clock milliseconds]
set ::eco_laps {}
proc eco_lap {label} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::eco_lap) / 1000.0}]
  set ::eco_lap $now
  lappend ::eco_laps [format "%-28s %8.1f s" $label $seconds]
  utl::info FLW 1101 [format "Step %s took %.1f s." $label $seconds]
}

read_db $::env(ECO_SOURCE_DB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sign-off's extracted wires, where given
set spef_files {}
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if {[env_var_exists_and_non_empty $variable]} {
    read_spef -corner $corner $::env($variable)
    dict set spef_files $corner $::env($variable)
  }
}
if {[dict size $spef_files] == 0} {
  utl::warn FLW 1102 "No sign-off parasitics given: timing on the flow's own extraction."
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_start.spef
  read_spef $::env(RESULTS_DIR)/eco_start.spef
}

# Functional mode, as sign-off times it, with hold checks on the scan inputs
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc eco_worst {side} {
  tee -variable text -quiet [list report_worst_slack -$side -digits 4]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    utl::error FLW 1145 "Unread worst slack: $text"
  }
  return $value
}
proc eco_slack_text {label} {
  tee -variable setup -quiet {report_worst_slack -max -digits 4}
  tee -variable hold -quiet {report_worst_slack -min -digits 4}
  tee -variable total -quiet {report_tns -max -digits 4}
  set text "[string trim $setup], [string trim $total], [string trim $hold]"
  utl::info FLW 1103 "$label: $text."
  return $text
}
set slack_before [eco_slack_text "Before the ECO"]

# Cells, places and connections of the start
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before_master($name) [[$inst getMaster] getName]
  set before_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
}
array unset before_loads
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set before_pins([$net getName]) [eco_net_pins $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set before_loads([$net getName]) $loads
  }
}
eco_lap "read and record"

# Filler cells and metal fill come back at the end
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
set fillers 0
foreach name [array names before_master] {
  if {[$block findInst $name] eq "NULL"} {
    unset before_master($name) before_place($name)
    incr fillers
  }
}
utl::info FLW 1104 "$fillers filler cells and $fills fill shapes removed."

# Routing layers and capacity as the flow sets them. The incremental router
# follows every change from here on.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
global_route -start_incremental

# Logical edits
foreach name {eco_new_cells eco_new_flops eco_clock_joins eco_tmr_groups eco_removed eco_touched_nets} {
  unset -nocomplain ::$name
}
source $::env(ECO_EDITS)
foreach name {eco_new_cells eco_new_flops eco_clock_joins eco_tmr_groups eco_removed eco_touched_nets} {
  if {![info exists ::$name]} {
    utl::error FLW 1105 "$::env(ECO_EDITS) left ::$name unset."
  }
}
proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1106 "Instance $name of the edits is missing."
  }
  return $inst
}
proc eco_pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
set new_insts [lmap name $::eco_new_cells {eco_find $name}]
foreach inst $new_insts {
  if {[info exists before_master([$inst getName])]} {
    utl::error FLW 1107 "New cell [$inst getName] was in the start layout."
  }
}
set removed 0
foreach name $::eco_removed {
  if {![info exists before_master($name)] || [$block findInst $name] ne "NULL"} {
    utl::error FLW 1108 "Removed cell $name was not in the start layout or is still there."
  }
  incr removed
}
foreach name [array names before_master] {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $::eco_removed $name] < 0} {
    utl::error FLW 1109 "Cell $name was removed but is not in ::eco_removed."
  }
}
utl::info FLW 1110 "Edits: [llength $new_insts] new cells, [llength $::eco_new_flops] of them flops,\
  [dict size $::eco_clock_joins] clock joins, [llength $::eco_tmr_groups] protected bits, $removed cells removed."
eco_lap "fill removal and edits"

# Start points: each new cell at the centroid of the placed pins it connects
# to. Cells that see only other new cells wait for those to be placed.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# A cell's input counts at its net's driver and its output at each load, so that a cell on a wide net lands
# beside what it reads and drives, not at the middle of the net. An input from a start cell counts four times: a
# new load far from a start net's driver slows the start's own paths through that net, which sizing a new cell
# cannot mend, while a long wire between new cells is theirs to drive.
array unset ::eco_is_new
foreach inst $new_insts {
  set ::eco_is_new([$inst getName]) 1
}
proc eco_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set weight [expr {[info exists ::eco_is_new([$neighbour getName])] ? 1 : 4}]
        lappend points {*}[lrepeat $weight [eco_center $neighbour]]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend points [eco_center $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
proc eco_centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set pending $new_insts
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set points [eco_neighbours $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    eco_place_at $inst {*}[eco_centroid $points]
  }
  if {[llength $waiting] == [llength $pending]} {
    foreach inst $waiting {
      utl::warn FLW 1111 "New cell [$inst getName] connects to no placed cell, started at the core's centre."
      set core [$block getCoreArea]
      eco_place_at $inst [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    break
  }
  set pending $waiting
}

# A few rounds in which each new cell moves to the centroid of its neighbours, new ones included, so that a chain
# of new cells spreads along its path instead of bunching at its first placed neighbour
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set points [eco_neighbours $inst]
    if {[llength $points] > 0} {
      eco_place_at $inst {*}[eco_centroid $points]
    }
  }
}

# Copies of each new protected bit start apart, side by side in x around
# their common start, with room to spare for legalization
set tmr_target 0
if {[llength $::eco_tmr_groups] > 0} {
  set tmr_target [expr {round(($::env(TMR_SPACING) + $::env(TMR_SPACING_MARGIN)) * $micron)}]
}
proc eco_gap {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  return [expr {hypot($dx, $dy)}]
}
proc eco_spread_copies {copies step} {
  set xs {}
  set ys {}
  foreach inst $copies {
    lassign [eco_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set offset [expr {-($step * ([llength $copies] - 1)) / 2.0}]
  foreach inst $copies {
    eco_place_at $inst [expr {$x + $offset}] $y
    set offset [expr {$offset + $step}]
  }
}
set tmr_insts {}
foreach group $::eco_tmr_groups {
  if {[llength $group] != 3} {
    utl::error FLW 1112 "Protected bit {$group} has [llength $group] copies."
  }
  set copies [lmap name $group {eco_find $name}]
  lappend tmr_insts $copies
  set width [tcl::mathfunc::max {*}[lmap inst $copies {[$inst getMaster] getWidth}]]
  eco_spread_copies $copies [expr {$tmr_target + $width + 2 * $micron}]
}
eco_lap "start points"

# Liberty's fanout limit, where the library has one
proc eco_library_fanout {} {
  if {[env_var_exists_and_non_empty ECO_MAX_FANOUT]} {
    return $::env(ECO_MAX_FANOUT)
  }
  foreach file $::env(LIB_FILES) {
    if {![file isfile $file] || [file extension $file] ne ".lib"} {
      continue
    }
    set stream [open $file r]
    set limit ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(} $line]} {
        break
      }
      if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $line -> limit]} {
        break
      }
    }
    close $stream
    if {$limit ne ""} {
      return [expr {int($limit)}]
    }
  }
  return ""
}
set library_fanout [eco_library_fanout]
utl::info FLW 1113 "Library fanout limit: [expr {$library_fanout eq "" ? "none" : $library_fanout}]."

proc eco_buffer_kind {master} {
  if {![info exists ::eco_kind($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::eco_kind($master) ""
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set ::eco_kind($master) buffer
      } elseif {[get_property $cell is_inverter]} {
        set ::eco_kind($master) inverter
      }
    }
  }
  return $::eco_kind($master)
}
proc eco_pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}
        && (($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]))} {
      return $iterm
    }
  }
  return NULL
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco_fanout {net} {
  set count [llength [lsearch -all -inline -not -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc eco_net_distance {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] u v
    set best [expr {min($best, abs($u - $x) + abs($v - $y))}]
  }
  return $best
}

# Clock tree of a root net: every net below it through buffers and
# inverters, with its parity, its parent net and whether it is a leaf
proc eco_clock_root {net} {
  set parity 0
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return [list $net $parity]
    }
    set kind [eco_buffer_kind [[[$driver getInst] getMaster] getName]]
    if {$kind eq ""} {
      return [list $net $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set input [eco_pin_of [$driver getInst] in]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $net $parity]
    }
    set net [$input getNet]
  }
}
proc eco_clock_tree {root} {
  set key [$root getName]
  if {[info exists ::eco_trees($key)]} {
    return
  }
  set ::eco_trees($key) {}
  set queue [list [list $root 0 NULL 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity parent depth
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [eco_buffer_kind [[$inst getMaster] getName]]
      set output [eco_pin_of $inst out]
      if {$kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        set leaf 1
        continue
      }
      lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}] $net \
        [expr {$depth + 1}]]
    }
    lappend ::eco_trees($key) [list $net $parity $parent $leaf $depth]
  }
}
eco_lap "fanout limit and helpers"

# Distance from a net's driver, or from its nearest pin where a port drives it
proc eco_driver_distance {net x y} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return [eco_net_distance $net $x $y]
  }
  lassign [eco_center [$driver getInst]] u v
  return [expr {abs($u - $x) + abs($v - $y)}]
}

# Each new cell's input hangs on the nearest copy of its signal with room: the edits name the net that the
# simulation found first, which can be the root of a buffer tree across the die
set moved_loads 0
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  lassign [eco_center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $::eco_alike [$net getName]]} {
      continue
    }
    # A port's own net takes no new load, since sign-off wants a buffer between a port and logic
    set best $net
    set best_distance [expr {[llength [$net getBTerms]] > 0 ? inf : [eco_driver_distance $net $x $y]}]
    foreach other_name [dict get $::eco_alike [$net getName]] {
      set other [$block findNet $other_name]
      # A copy behind a delay cell carries the signal late: hold repair put it there for that copy's loads
      set other_driver [expr {$other eq "NULL" ? "NULL" : [eco_driver $other]}]
      if {$other_driver ne "NULL" && [regexp -nocase {dly|delay} [[[$other_driver getInst] getMaster] getName]]} {
        continue
      }
      if {$other eq "NULL" || $other eq $net || [$other isDoNotTouch] || [llength [$other getBTerms]] > 0
          || ($library_fanout ne "" && [eco_fanout $other] >= $library_fanout)} {
        continue
      }
      set distance [eco_driver_distance $other $x $y]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
utl::info FLW 1153 "$moved_loads inputs of new cells moved to the nearest copy of their signal."

# Clock joins. The trunk's nets are dont_touch and take no new loads.
set clock_pin CLK
set leaf_buffers 0
set clock_reach [expr {([env_var_exists_and_non_empty ECO_CLOCK_REACH] ? $::env(ECO_CLOCK_REACH) : 50) * $micron}]
# A leaf buffer far from its parent net would add a long branch to the tree
set parent_reach [expr {([env_var_exists_and_non_empty ECO_CLOCK_PARENT_REACH] ? $::env(ECO_CLOCK_PARENT_REACH) : 200) * $micron}]
set clock_report {}
foreach name [lsort [dict keys $::eco_clock_joins]] {
  set flop [eco_find $name]
  set join [eco_find [dict get $::eco_clock_joins $name]]
  set pin [$flop findITerm $clock_pin]
  set join_net [[$join findITerm $clock_pin] getNet]
  if {$pin eq "NULL" || $join_net eq "NULL"} {
    utl::error FLW 1114 "Clock join $name to [$join getName]: no clock pin or no clock net."
  }
  lassign [eco_clock_root $join_net] root join_parity
  eco_clock_tree $root
  set tree $::eco_trees([$root getName])

  # Leaves at another depth than the join flop's, such as the early tap of the reset synchronizer, are clocked far
  # apart from it, so only the join flop's depth serves
  set join_depth ""
  foreach entry $tree {
    if {[lindex $entry 0] eq $join_net} {
      set join_depth [lindex $entry 4]
    }
  }
  if {$join_depth eq ""} {
    utl::error FLW 1152 "Clock join $name: the net [$join_net getName] of [$join getName] is not in the tree of [$root getName]."
  }

  # Leaf limit: the library's, else the tree's present maximum
  set limit $library_fanout
  if {$limit eq ""} {
    set limit 0
    foreach entry $tree {
      if {[lindex $entry 3]} {
        set limit [expr {max($limit, [eco_fanout [lindex $entry 0]])}]
      }
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  lassign [eco_center $flop] x y

  # Nearest leaf of the same parity with room, at the join flop's depth, else at any depth within reach
  set best NULL
  set best_distance inf
  foreach exact {1 0} {
    foreach entry $tree {
      lassign $entry net parity parent leaf depth
      if {!$leaf || $parity != $join_parity || ($exact && $depth != $join_depth) || [$net isDoNotTouch]
          || [eco_fanout $net] >= $limit} {
        continue
      }
      set distance [eco_net_distance $net $x $y]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "NULL" && $best_distance <= $clock_reach} {
      if {!$exact} {
        utl::warn FLW 1154 "Clock join $name: no leaf with room at depth $join_depth within reach, [$best getName] is\
          at another depth."
      }
      break
    }
  }

  # A leaf buffer of the tree's own master, on the nearest parent net with
  # room, where no leaf with room is within reach
  if {$best eq "NULL" || $best_distance > $clock_reach} {
    set masters [dict create]
    foreach entry $tree {
      if {[lindex $entry 3] && [lindex $entry 2] ne "NULL"} {
        dict incr masters [[[eco_driver [lindex $entry 0]] getInst] getMaster]
      }
    }
    if {[dict size $masters] == 0} {
      utl::error FLW 1115 "Clock tree of [$root getName] has no leaf buffers to copy for $name."
    }
    set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    set inverting [expr {[eco_buffer_kind [$master getName]] eq "inverter"}]
    set parents {}
    foreach entry $tree {
      if {[lindex $entry 3] && [lindex $entry 2] ne "NULL"} {
        dict set parents [lindex $entry 2] 1
      }
    }
    set parent NULL
    set parent_distance inf
    foreach entry $tree {
      lassign $entry net parity parent leaf depth
      if {![dict exists $parents $net] || ($parity + $inverting) % 2 != $join_parity || $depth != $join_depth - 1
          || [$net isDoNotTouch] || [eco_fanout $net] >= $limit} {
        continue
      }
      set distance [eco_net_distance $net $x $y]
      if {$distance < $parent_distance} {
        set parent $net
        set parent_distance $distance
      }
    }
    if {$parent eq "NULL" || $parent_distance > $parent_reach} {
      utl::error FLW 1116 "No leaf of [$root getName] with room near $name, and no parent net with room for a leaf\
        buffer within [expr {$parent_reach / $micron}] um."
    }
    incr leaf_buffers
    set buffer_name "eco_clock_leaf_$leaf_buffers"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set best [odb::dbNet_create $block $buffer_name]
    eco_place_at $buffer $x [expr {$y + [[$flop getMaster] getHeight]}]
    [eco_pin_of $buffer in] connect $parent
    [eco_pin_of $buffer out] connect $best
    $best setSigType CLOCK
    lappend new_insts $buffer
    lappend ::eco_trees([$root getName]) [list $best $join_parity $parent 1]
    set tree $::eco_trees([$root getName])
    set best_distance $parent_distance
    utl::warn FLW 1117 "No clock leaf of [$root getName] with room within [expr {$clock_reach / $micron}] um of $name:\
      leaf buffer $buffer_name ([$master getName]) added on [$parent getName], [format %.1f [expr {$parent_distance / double($micron)}]] um\
      away; insertion delay and skew must be checked again."
  }
  $pin connect $best
  lappend clock_report [format "%-60s %-40s %-40s %6.1f um %d/%d" $name [$root getName] [$best getName] \
    [expr {$best_distance / double($micron)}] [eco_fanout $best] $limit]
}
eco_lap "clock joins"

# Scan chains as they stand after the edits, traced from each scan input
# through buffers and inverters
set data_pin $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)
set output_pin [lindex $::env(SCAN_OUTPUT_PINS) 0]
proc eco_scan_next {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::env(SCAN_DATA_PIN)} {
        lappend flops $inst
      } elseif {[eco_buffer_kind [[$inst getMaster] getName]] ne ""} {
        set output [eco_pin_of $inst out]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
proc eco_trace_chains {} {
  upvar #0 chain chain chain_of chain_of chain_clocks chain_clocks output_pin output_pin
  set block [ord::get_db_block]
  array unset chain
  array unset chain_of
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 1118 "Scan input $index is missing or unconnected."
    }
    set net [$port getNet]
    set chain($index) {}
    while 1 {
      lassign [eco_scan_next $net] flops ports
      if {[llength $flops] == 0} {
        if {[lsearch -exact $ports "scan_out\[$index\]"] < 0} {
          utl::error FLW 1119 "Scan chain $index stops after [llength $chain($index)] flops short of its output."
        }
        break
      }
      if {[llength $flops] > 1} {
        utl::error FLW 1120 "Scan chain $index forks after [llength $chain($index)] flops."
      }
      set flop [lindex $flops 0]
      if {[info exists chain_of([$flop getName])]} {
        utl::error FLW 1121 "Scan flop [$flop getName] is reached twice."
      }
      set chain_of([$flop getName]) $index
      lappend chain($index) $flop
      set net [[$flop findITerm $output_pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1122 "Scan chain $index ends unconnected at [$flop getName]."
      }
    }
  }
  return [array size chain_of]
}
set chained [eco_trace_chains]
utl::info FLW 1123 "$chained flops in [llength $chain_clocks] scan chains."

# Each new flop goes into a chain of its join flop's clock, after its nearest
# chain flop, or before the last one so that no chain gets a new last flop
set scan_report {}
foreach name $::eco_new_flops {
  set flop [eco_find $name]
  if {![dict exists $::eco_clock_joins $name]} {
    utl::error FLW 1124 "New flop $name has no clock join."
  }
  set join_name [dict get $::eco_clock_joins $name]
  if {![info exists chain_of($join_name)]} {
    utl::error FLW 1125 "Join flop $join_name of $name is in no scan chain."
  }
  set clock [lindex $chain_clocks $chain_of($join_name)]
  lassign [eco_center $flop] x y
  # A chain flop on the new flop's own clock leaf comes first: a neighbour clocked tens of ps apart would leave the
  # short scan connection without hold margin, and sizing cannot add delay to it
  set leaf_net [[$flop findITerm $clock_pin] getNet]
  set nearest NULL
  set nearest_distance inf
  foreach same_leaf {1 0} {
    foreach index [lsearch -all -exact $chain_clocks $clock] {
      foreach other $chain($index) {
        if {$same_leaf && [[$other findITerm $clock_pin] getNet] ne $leaf_net} {
          continue
        }
        lassign [eco_center $other] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
    }
    if {$nearest ne "NULL"} {
      break
    }
  }
  set index $chain_of([$nearest getName])
  set position [lsearch -exact $chain($index) $nearest]
  if {$position < [llength $chain($index)] - 1} {
    incr position
  }
  set next [lindex $chain($index) $position]
  set next_pin [$next findITerm $data_pin]
  set feed [$next_pin getNet]
  set output [$flop findITerm $output_pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_$name"]
  }
  # The new flop goes right behind the previous flop's output, ahead of any hold buffers on the way to the next
  # flop, so that the next flop keeps the delay that the release gave its scan input
  set previous [expr {$position > 0 ? [lindex $chain($index) [expr {$position - 1}]] : "NULL"}]
  set moved_pin $next_pin
  set source $feed
  if {$previous ne "NULL" && [[$previous findITerm $output_pin] getNet] ne "NULL"} {
    set previous_net [[$previous findITerm $output_pin] getNet]
    while {$source ne $previous_net} {
      set driver [eco_driver $source]
      if {$driver eq "NULL" || [eco_buffer_kind [[[$driver getInst] getMaster] getName]] eq ""} {
        break
      }
      set moved_pin [eco_pin_of [$driver getInst] in]
      set source [$moved_pin getNet]
    }
    if {$source ne $previous_net} {
      set moved_pin $next_pin
      set source $feed
    }
  }
  [$flop findITerm $data_pin] connect $source
  $moved_pin disconnect
  $moved_pin connect [$output getNet]
  set chain($index) [linsert $chain($index) $position $flop]
  set chain_of($name) $index
  lappend scan_report [format "%-60s chain %d (%s) before %s, %.1f um from %s" $name $index $clock \
    [$next getName] [expr {$nearest_distance / double($micron)}] [$nearest getName]]
}
# The chains traced again: every flop once, each chain whole
set expected [expr {$chained + [llength $::eco_new_flops]}]
set chained [eco_trace_chains]
if {$chained != $expected} {
  utl::error FLW 1147 "Scan chains hold $chained flops after stitching, $expected expected."
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != $chained} {
  utl::error FLW 1148 "$scan_flops scan flops, of which $chained are in a chain."
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  if {[string match *first_stage* [[lindex $chain($index) end] getName]]} {
    utl::error FLW 1126 "Scan chain $index ends on synchronizer stage [[lindex $chain($index) end] getName]."
  }
}

# Scan enable: the nearest net that feeds scan enables and has room
set enable_nets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] eq "NULL" || [lsearch -exact $::eco_new_flops [$inst getName]] >= 0} {
    continue
  }
  set net [[$inst findITerm $enable_pin] getNet]
  if {$net ne "NULL"} {
    dict set enable_nets [$net getName] $net
  }
}
set enable_limit $::env(SCAN_ENABLE_FANOUT)
if {$library_fanout ne ""} {
  set enable_limit [expr {min($enable_limit, $library_fanout)}]
}
foreach name $::eco_new_flops {
  set flop [eco_find $name]
  lassign [eco_center $flop] x y
  set best NULL
  set best_distance inf
  dict for {net_name net} $enable_nets {
    if {[eco_fanout $net] >= $enable_limit} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      set distance [eco_net_distance $net $x $y]
    } else {
      lassign [eco_center [$driver getInst]] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 1127 "No scan enable net with room for $name."
  }
  [$flop findITerm $enable_pin] connect $best
  lappend scan_report [format "%-60s enable %s, %.1f um, %d/%d" $name [$best getName] \
    [expr {$best_distance / double($micron)}] [eco_fanout $best] $enable_limit]
}
eco_lap "scan"

# Nets whose pins changed
proc eco_changed_nets {} {
  upvar #0 before_pins before_pins
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![info exists before_pins($name)] || $before_pins($name) ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
set touched [eco_changed_nets]
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    utl::warn FLW 1128 "Touched net $name has the pins it had."
  }
}

# Fanout of every touched net before routing: the library's limit, the
# scan enable limit, and on clock nets without a library limit the tree's
set over 0
set clock_limits [dict create]
foreach key [array names eco_trees] {
  set most 0
  foreach entry $eco_trees($key) {
    set most [expr {max($most, [eco_fanout [lindex $entry 0]])}]
  }
  foreach entry $eco_trees($key) {
    dict set clock_limits [[lindex $entry 0] getName] $most
  }
}
foreach net $touched {
  set name [$net getName]
  set loads [eco_fanout $net]
  set limit $library_fanout
  if {[dict exists $enable_nets $name]} {
    set limit $enable_limit
  } elseif {$limit eq "" && [dict exists $clock_limits $name]} {
    set limit [dict get $clock_limits $name]
  }
  # A net that the start already drove over the limit may keep its load, but not grow
  set start_loads [expr {[info exists before_loads($name)] ? $before_loads($name) : 0}]
  if {$limit ne "" && $loads > $limit && $loads > $start_loads} {
    utl::warn FLW 1129 "Net $name drives $loads loads, over its limit of $limit."
    incr over
  } elseif {$limit ne "" && $loads > $limit} {
    utl::warn FLW 1150 "Net $name drives $loads loads, over its limit of $limit as in the start layout ($start_loads)."
  }
}
if {$over > 0} {
  utl::error FLW 1130 "$over touched nets over their fanout limit."
}
utl::info FLW 1131 "[llength $touched] touched nets within their fanout limits."
eco_lap "fanout check"

# Legalization of the new cells alone. Every other cell is locked around it
# and gets its former status back.
proc eco_legalize {movable} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] >= 0 || ![$inst isPlaced] || [$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  source $::env(FLOW_SCRIPTS)/region_members.tcl
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}
proc eco_check_start {stage} {
  upvar #0 before_master before_master before_place before_place
  set moved 0
  set resized 0
  foreach name [array names before_master] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $before_place($name)} {
      utl::warn FLW 1132 "Start cell $name moved: $before_place($name) to [$inst getLocation] [$inst getOrient]."
      incr moved
    }
    if {[[$inst getMaster] getName] ne $before_master($name)} {
      incr resized
      if {$stage ne "repair"} {
        utl::warn FLW 1133 "Start cell $name changed from $before_master($name) to [[$inst getMaster] getName]."
        incr moved
      }
    }
  }
  if {$moved > 0} {
    utl::error FLW 1134 "$moved start cells moved or changed in $stage."
  }
  return $resized
}
# Copies of a protected bit apart, else spread further and legalized again,
# and locked once they stand
proc eco_place_new {} {
  upvar #0 new_insts new_insts tmr_insts tmr_insts tmr_target tmr_target micron micron
  foreach copies $tmr_insts {
    foreach inst $copies {
      $inst setPlacementStatus PLACED
    }
  }
  eco_legalize $new_insts
  for {set round 1} {$round <= 4} {incr round} {
    set close {}
    foreach copies $tmr_insts {
      lassign $copies a b c
      if {min([eco_gap $a $b], [eco_gap $a $c], [eco_gap $b $c]) < $tmr_target} {
        lappend close $copies
      }
    }
    if {[llength $close] == 0} {
      break
    }
    if {$round == 4} {
      utl::error FLW 1135 "[llength $close] protected bits have copies closer than [expr {$tmr_target / double($micron)}] um."
    }
    foreach copies $close {
      set width [tcl::mathfunc::max {*}[lmap inst $copies {[$inst getMaster] getWidth}]]
      eco_spread_copies $copies [expr {($round + 1) * $tmr_target + $width}]
    }
    eco_legalize [concat {*}$close]
  }
  set smallest inf
  foreach copies $tmr_insts {
    lassign $copies a b c
    set smallest [expr {min($smallest, [eco_gap $a $b], [eco_gap $a $c], [eco_gap $b $c])}]
    foreach inst $copies {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $tmr_insts] > 0} {
    utl::info FLW 1136 [format "%d new protected bits, copies at least %.2f um apart, locked." \
      [llength $tmr_insts] [expr {$smallest / $micron}]]
  }
}
eco_place_new
check_placement -verbose
eco_check_start legalization
eco_lap "legalization"

# Detailed routing with the flow's settings. DRT-1231 (a pin without access
# point) can stop it on nets that were not touched: those nets lose their
# wires too and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
proc eco_unwire {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc eco_route {nets} {
  upvar #0 route_args route_args
  eco_unwire $nets
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt == 3 || ![string match *1231* $message]} {
      utl::error FLW 1137 "Detailed routing failed: $message"
    }
    set block [ord::get_db_block]
    set blocked {}
    foreach word [regexp -all -inline {[^\s'"`,]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        lappend blocked $net
      }
    }
    if {[llength $blocked] == 0} {
      utl::error FLW 1138 "DRT-1231 names no net that can be rerouted: $message"
    }
    utl::warn FLW 1139 "DRT-1231 on [llength $blocked] nets, their wires removed and routing run again."
    eco_unwire [lsort -unique $blocked]
  }
  if {[check_antennas] > 0} {
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route {*}$route_args
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
    utl::error FLW 1140 "Antenna violations remain after the ECO, see eco_antennas.log."
  }
}
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
eco_route $touched
eco_lap "routing"

# Timing on sign-off's wires for every net the ECO left alone and on the
# flow's extraction for the rest. A copy of each SPEF without the changed
# nets keeps their old wires from hiding the new ones.
proc eco_parasitics {names} {
  upvar #0 spef_files spef_files
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_extracted.spef
  read_spef $::env(RESULTS_DIR)/eco_extracted.spef
  if {[dict size $spef_files] == 0} {
    return
  }
  set list [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
  puts $list [join [lmap name $names {string map {\\ {}} $name}] \n]
  close $list
  dict for {corner file} $spef_files {
    set copy $::env(RESULTS_DIR)/eco_$corner.spef
    exec awk {
      FNR == NR { changed[$0] = 1; next }
      /^\*NAME_MAP/ { names = 1 }
      /^\*(PORTS|D_NET)/ { names = 0 }
      names && NF == 2 { name = $2; gsub(/\\/, "", name); if (name in changed) drop[$1] = 1 }
      /^\*D_NET/ { name = $2; gsub(/\\/, "", name); skip = ($2 in drop) || (name in changed) }
      !skip { print }
      /^\*END/ { skip = 0 }
    } $::env(RESULTS_DIR)/eco_changed_nets.txt $file > $copy
    read_spef -corner $corner $copy
  }
}
eco_parasitics $rerouted
set slack_routed [eco_slack_text "After routing"]
eco_lap "extraction after routing"

# Sizing of the new cells first, then of start cells on failing paths where
# the new size fits in place. No buffers, clones or pin swaps.
# Margins are those of the flow, or the start's own slack where that was less,
# so that the ECO does not take on what sign-off already passed
regexp {max (-?[0-9.]+).*min (-?[0-9.]+)} $slack_before -> setup_start hold_start
set setup_margin [expr {min([env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0, $setup_start)}]
set hold_margin [expr {min($::env(HOLD_SLACK_MARGIN), $hold_start)}]
set sizing_args [list -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp]
set_dont_use $::env(DONT_USE_CELLS)
proc eco_repair {label} {
  upvar #0 setup_margin setup_margin hold_margin hold_margin sizing_args sizing_args
  repair_timing -setup -setup_margin $setup_margin {*}$sizing_args -verbose
  # Hold repair can only add buffers, and adding and taking them out again costs the routed wires of every net that
  # it touched, so hold stays as routed and is reported
  if {[eco_worst min] < $hold_margin} {
    utl::warn FLW 1141 "Hold of $label is [eco_worst min] against a margin of $hold_margin; sizing does not repair hold."
  }
}
proc eco_overlaps {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] > [$core xMax] || [$box xMin] < [$core xMin]} {
    return 1
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}
set worst_setup [eco_worst max]
set worst_hold [eco_worst min]
set resized_new 0
set resized_start 0
set sized_back 0
array unset new_master
foreach inst $new_insts {
  set new_master([$inst getName]) [[$inst getMaster] getName]
}
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  set start_cells [lmap name [array names before_master] {
    if {[$block findInst $name] eq "NULL"} continue
    set name
  }]
  set touch_free {}
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch_free $inst
    }
  }
  eco_repair "new cells"
  foreach inst $touch_free {
    $inst setDoNotTouch 0
  }
  set worst_setup [eco_worst max]
  set worst_hold [eco_worst min]
  if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
    eco_repair "start cells"
  }

  # Sizing may legalize as it goes. Every start cell goes back to its place,
  # and a resized one keeps its new size only where that fits there.
  foreach name $start_cells {
    set inst [$block findInst $name]
    lassign $before_place($name) x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $before_place($name)} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $before_master($name)} {
      continue
    }
    set old [[ord::get_db] findMaster $before_master($name)]
    if {[[$inst getMaster] getWidth] > [$old getWidth] && [eco_overlaps $inst]} {
      # A flipped cell keeps its origin through swapMaster, so its place is set again
      $inst swapMaster $old
      lassign $before_place($name) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr sized_back
    }
  }
  if {$sized_back > 0} {
    utl::warn FLW 1146 "$sized_back resized start cells did not fit in place and keep their former size."
  }
}
set resized_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists new_master($name)]} {
    if {[[$inst getMaster] getName] ne $new_master($name)} {
      incr resized_new
      lappend resized_insts $inst
    }
  } elseif {[info exists before_master($name)] && [[$inst getMaster] getName] ne $before_master($name)} {
    incr resized_start
    lappend resized_insts $inst
  }
}
utl::info FLW 1142 "Sizing: $resized_new new and $resized_start start cells resized."
eco_lap "sizing"

# Resized cells' nets routed again, and any net that repair left without wires
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unwired $net
  }
}
if {[llength $unwired] > 0} {
  utl::warn FLW 1151 "[llength $unwired] nets have no wires after repair and are routed again."
}
if {[llength $resized_insts] > 0 || [llength $unwired] > 0} {
  global_route -start_incremental
  eco_place_new
  check_placement -verbose
  set nets {}
  foreach inst $resized_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique [concat $nets $unwired]]
  eco_route $nets
  set rerouted [lsort -unique [concat $rerouted [lmap net $nets {$net getName}]]]
  eco_parasitics $rerouted
  eco_lap "routing after sizing"
}
eco_check_start repair
set slack_after [eco_slack_text "After the ECO"]

# Filler cells and metal fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {[env_var_exists_and_non_empty FILL_CONFIG]} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect
eco_lap "fill"

# Figures
set report [open $::env(REPORTS_DIR)/eco_functional.rpt w]
puts $report "Clock joins (flop, root, leaf, distance, leaf fanout and limit)"
puts $report [join $clock_report \n]

# Insertion delay of each joined flop against its join flop, from the
# launching paths of both, late at the slow corner and early at the fast one
proc eco_latency {inst side} {
  set cell [get_cells [eco_pattern [$inst getName]]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne $::clock_pin} {
      continue
    }
    tee -variable text -quiet [list report_checks -from $pin -path_delay $side]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text -> latency]} {
      return $latency
    }
  }
  return "-"
}
puts $report "\nInsertion delay (flop late and early, join flop late and early)"
foreach name [lsort [dict keys $::eco_clock_joins]] {
  set flop [eco_find $name]
  set join [eco_find [dict get $::eco_clock_joins $name]]
  puts $report [format "%-60s %6s %6s   %6s %6s" $name [eco_latency $flop max] [eco_latency $flop min] \
    [eco_latency $join max] [eco_latency $join min]]
}
puts $report "\nScan"
puts $report [join $scan_report \n]
puts $report "\nCells"
foreach inst $new_insts {
  puts $report [format "new     %-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach name $::eco_removed {
  puts $report [format "removed %-60s %s" $name $before_master($name)]
}
foreach inst $resized_insts {
  set name [$inst getName]
  set old [expr {[info exists before_master($name)] ? $before_master($name) : $new_master($name)}]
  puts $report [format "resized %-60s %s to %s" $name $old [[$inst getMaster] getName]]
}
puts $report "\nNets routed again"
puts $report [join $rerouted \n]
puts $report "\nTiming (worst setup, total negative setup, worst hold)"
puts $report "before  $slack_before"
puts $report "routed  $slack_routed"
puts $report "after   $slack_after"
puts $report "\nPaths into the new cells"
set cells [lmap inst $new_insts {eco_pattern [$inst getName]}]
dict for {name join} $::eco_clock_joins {
  if {[lsearch -exact $::eco_new_flops $name] < 0} {
    lappend cells [eco_pattern $name]
  }
}
set cells [get_cells $cells]
tee -variable paths -quiet [list report_checks -path_delay min_max -through $cells -format end -group_path_count 1000]
puts $report $paths
puts $report "\nWorst paths"
tee -variable paths -quiet [list report_checks -path_delay min_max -format end -group_path_count 10]
puts $report $paths
puts $report "\nRun time"
puts $report [join $::eco_laps \n]
close $report
utl::info FLW 1143 "Cells added [llength $new_insts] (leaf buffers $leaf_buffers), removed $removed, start cells moved 0,\
  resized $resized_new new and $resized_start start cells, [llength $rerouted] nets routed again."
utl::info FLW 1144 "Timing before: $slack_before; after: $slack_after."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
