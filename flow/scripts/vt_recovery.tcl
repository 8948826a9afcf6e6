# Vt recovery of the routed layout on sign-off's parasitics. The Vt twins of a
# cell share its footprint and pins, so no cell moves and no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Sign-off's extracted wires, one file a corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_SPEF_[string toupper $corner])
}

# Functional mode, as sign-off times it
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc worst_slack {side corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slack {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 990 [format "%s, %s corner: setup %.2f ps, hold %.2f ps." $label $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
}
vt_slack "Before recovery"

# Leakage of each cell at the typical corner, from the value that the Liberty
# gives without a state condition
proc liberty_leakage {files} {
  set leakage [dict create]
  foreach file $files {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set scale 1e-12
    set cell ""
    set group 0
    while {[gets $channel line] >= 0} {
      if {[regexp {leakage_power_unit\s*:\s*"?1([munpf]?)W} $line -> prefix]} {
        set scale [dict get {"" 1 m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15} $prefix]
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        dict set leakage $cell 0.0
      } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
        set group 1
        set value 0.0
        set conditional 0
      } elseif {$group && [regexp {^\s*value\s*:\s*([-+0-9.eE]+)} $line -> value]} {
      } elseif {$group && [regexp {^\s*when\s*:} $line]} {
        set conditional 1
      } elseif {$group && [regexp {^\s*\}} $line]} {
        set group 0
        if {!$conditional && $cell ne ""} {
          dict set leakage $cell [expr {[dict get $leakage $cell] + $value * $scale}]
        }
      }
    }
    close $channel
  }
  return $leakage
}
set leakage [liberty_leakage $::env(TYPICAL_LIB_FILES)]

# Delay added by each step, as a share of the cell's own delay. The slow
# Liberty's inverters, NAND gates and flops are about 27% slower in RVT than in
# LVT, 20% slower in LVT than in SLVT, and so 55% slower in RVT than in SLVT.
set steps {
  L  {R 0.27}
  SL {R 0.55 L 0.20}
}

proc vt_twin {name vt} {
  regsub {_(R|L|SL)$} $name "_$vt"
}

proc vt_flavour {name} {
  if {[regexp {_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return ""
}

# Candidates: logic cells and flops in LVT or SLVT. The clock tree and the
# clock gates keep their cells, so that its skew and the hold of every
# register stay as routed.
set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [vt_flavour [$master getName]] ni {L SL}} {
    continue
  }
  set clock 0
  if {[string match ICG* [$master getName]]} {
    set clock 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [$inst isDoNotTouch]} {
    incr kept_clock
    continue
  }
  lappend candidates $inst
}
utl::info FLW 991 "[llength $candidates] LVT and SLVT cells are candidates, $kept_clock clock cells kept."

proc inst_leakage {name} {
  if {[dict exists $::leakage $name]} {
    return [dict get $::leakage $name]
  }
  utl::error FLW 992 "No typical leakage for $name."
}

# Delay of a cell, from its latest output arrival back to the latest input
# arrival before it, or to the clock pin's on a flop. Arrivals are much
# quicker to read than the delays of its timing arcs.
proc cell_delay {inst} {
  set inputs {}
  set output ""
  set pins [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst]]
  set clock_pins [lsearch -all -inline [lmap pin $pins {get_property $pin lib_pin_name}] CLK]
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {[llength $clock_pins] && $direction ne "output" && [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        continue
      }
      if {$direction eq "output"} {
        if {$output eq "" || $value > $output} {
          set output $value
        }
      } else {
        lappend inputs $value
      }
    }
  }
  set latest ""
  foreach value $inputs {
    if {$output ne "" && $value <= $output && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  if {$latest eq ""} {
    return 0.0
  }
  expr {$output - $latest}
}

# Worst setup slack through any pin of a cell
proc cell_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e20 && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Endpoints already under a margin before recovery may not get worse
proc low_endpoints {side margin} {
  set low [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set low [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $low
}
set low_setup [low_endpoints max $setup_margin]
set low_hold [low_endpoints min $hold_margin]
utl::info FLW 993 "[dict size $low_setup] setup and [dict size $low_hold] hold endpoints under their margins before recovery."

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set electrical_before [electrical_count]

# Endpoints that a batch took under their margin, or further under one that
# they were under before, with the paths that reach them
proc violations {side margin low} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set floor $margin
    if {[dict exists $low $endpoint]} {
      # Unchanged paths move by up to 0.05 ps, below the reports' resolution
      set floor [expr {min($margin, [dict get $low $endpoint] - 0.05)}]
    }
    if {$slack < $floor} {
      lappend found [list $path_end [expr {$floor - $slack}] $side]
    }
  }
  return $found
}

proc db_name {object} {
  # A path from a port names the top cell, which has no instance
  set inst [sta::sta_to_db_inst $object]
  if {$inst eq "NULL"} {
    return {}
  }
  $inst getName
}

# Cells of a path, and the cells beside it, by their database names: those
# that load its nets or the clock nets of its two registers, and those that
# drive the other inputs of its gates, whose slew the timer also carries on.
proc path_cells {path_end} {
  set on_path {}
  set beside {}
  set nets {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend on_path {*}[db_name $cell]
      foreach input [get_pins -quiet -of_objects $cell] {
        if {[get_property $input direction] eq "input"} {
          lappend nets {*}[get_nets -quiet -of_objects $input]
        }
      }
    }
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      foreach clock_pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
          lappend nets {*}[get_nets -quiet -of_objects $clock_pin]
        }
      }
    }
  }
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      set cell [get_cells -quiet -of_objects $load]
      if {$cell ne ""} {
        lappend beside {*}[db_name $cell]
      }
    }
  }
  list [lsort -unique $on_path] [lsort -unique $beside]
}

proc swap_back {names mark} {
  foreach name $names {
    set inst [$::block findInst $name]
    lassign $::in_batch($name) old target
    $inst swapMaster [$::db findMaster $old]
    if {$mark} {
      set ::tried($name,$target) 1
    }
    unset ::in_batch($name)
  }
}

# A cell may spend this share of its slack above the margin. Batches first take
# half, so that cells on one path leave each other room, and then all of it.
set batch_size $::env(VT_BATCH_SIZE)
set max_batch $batch_size
# A failed batch is halved down to this size; the cells of a failed batch of
# this size are not tried again, so it is kept small. A batch that holds its
# margins lets the next one grow back.
set min_batch $::env(VT_MIN_BATCH)
set shares {0.5 1.0}
set share [lindex $shares 0]
array unset tried
array unset original
set swaps [dict create]
set round 0
set started [clock seconds]

while {1} {
  incr round

  # Each cell's best step that fits its slack, ranked by leakage saved over slack spent
  set ranked {}
  foreach inst $candidates {
    set name [[$inst getMaster] getName]
    set vt [vt_flavour $name]
    if {![dict exists $steps $vt]} {
      continue
    }
    set delay -1
    foreach {target factor} [dict get $steps $vt] {
      if {[info exists tried([$inst getName],$target)]} {
        continue
      }
      set twin [vt_twin $name $target]
      if {[$db findMaster $twin] eq "NULL"} {
        set tried([$inst getName],$target) 1
        continue
      }
      if {$delay < 0} {
        set delay [cell_delay $inst]
        set slack [cell_slack $inst]
      }
      set spent [expr {max($factor * $delay, 0.1)}]
      if {$spent <= $share * ($slack - $setup_margin)} {
        set saved [expr {[inst_leakage $name] - [inst_leakage $twin]}]
        if {$saved > 0} {
          lappend ranked [list [expr {$saved / $spent}] $inst $twin $target $spent]
        }
        break
      }
    }
  }
  if {[llength $ranked] == 0} {
    set next [lsearch -exact -real $shares $share]
    if {$next + 1 >= [llength $shares]} {
      break
    }
    set share [lindex $shares [expr {$next + 1}]]
    continue
  }
  set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]]

  # Swap the batch
  array unset in_batch
  foreach entry $batch {
    lassign $entry score inst twin target spent
    set name [$inst getName]
    set in_batch($name) [list [[$inst getMaster] getName] $target $spent $score]
    if {![info exists original($name)]} {
      set original($name) [[$inst getMaster] getName]
    }
    $inst swapMaster [$db findMaster $twin]
  }

  # Back out swaps until setup and hold keep their margins. On each path the
  # cells of lowest score go first, until their estimated delay covers the miss.
  # The estimate misses slew and load effects, so from the third pass on a path
  # still under its margin backs out every swapped cell on it or beside it.
  set reverted 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set missed [concat [violations max $setup_margin $low_setup] [violations min $hold_margin $low_hold]]
    if {[llength $missed] == 0} {
      break
    }
    set back {}
    foreach miss $missed {
      lassign $miss path_end shortfall
      lassign [path_cells $path_end] on_path beside
      set swapped {}
      foreach name $on_path {
        if {[info exists in_batch($name)]} {
          lappend swapped [list $name [lindex $in_batch($name) 3] [lindex $in_batch($name) 2]]
        }
      }
      # A miss with no swapped cell on its path comes from a load beside it
      if {[llength $swapped] == 0} {
        foreach name $beside {
          if {[info exists in_batch($name)]} {
            lappend swapped [list $name [lindex $in_batch($name) 3] [lindex $in_batch($name) 2]]
          }
        }
      }
      if {$pass >= 2} {
        foreach name [concat $on_path $beside] {
          if {[info exists in_batch($name)]} {
            lappend back $name
          }
        }
        continue
      }
      set covered 0.0
      foreach entry [lsort -real -increasing -index 1 $swapped] {
        lassign $entry name score spent
        lappend back $name
        set covered [expr {$covered + $spent}]
        if {$covered >= 1.2 * $shortfall} {
          break
        }
      }
    }
    set back [lsort -unique $back]
    if {[llength $back] == 0} {
      break
    }
    swap_back $back 1
    incr reverted [llength $back]
  }

  # A miss that no swap near it explains, or a new slew, capacitance or
  # fanout violation, backs out the whole batch, which is tried again in
  # halves. The cells of a batch of the least size are not tried again.
  set missed [concat [violations max $setup_margin $low_setup] [violations min $hold_margin $low_hold]]
  if {[llength $missed] > 0 || [electrical_count] > $electrical_before} {
    set last [expr {$batch_size <= $min_batch}]
    swap_back [array names in_batch] $last
    utl::info FLW 994 "Round $round: batch of [llength $batch] backed out, [llength $missed] misses left."
    foreach miss [lrange $missed 0 2] {
      lassign $miss path_end shortfall side
      utl::info FLW 989 [format "Left: %s, %s slack %.2f ps, %.2f ps short." \
        [get_full_name [get_property $path_end endpoint]] [dict get {max setup min hold} $side] \
        [get_property $path_end slack] $shortfall]
    }
    set batch_size [expr {max($min_batch, $batch_size / 2)}]
    continue
  }

  set kept [array size in_batch]
  set batch_size [expr {min($max_batch, 2 * $batch_size)}]
  foreach name [array names in_batch] {
    dict incr swaps "[vt_flavour [lindex $in_batch($name) 0]] [lindex $in_batch($name) 1]"
  }
  utl::info FLW 995 "Round $round at share $share: [llength $batch] swapped, $reverted backed out, $kept kept,\
    [expr {[clock seconds] - $started}] s."
}

dict for {step count} $swaps {
  lassign $step from to
  utl::info FLW 996 "$count steps from $from to $to."
}
vt_slack "After recovery"

# Every swap stays between twins of one footprint
set report [open $::env(REPORTS_DIR)/vt_changes.rpt w]
set changed 0
foreach name [lsort [array names original]] {
  set inst [$block findInst $name]
  set old [$db findMaster $original($name)]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} {
    continue
  }
  if {[vt_twin [$old getName] R] ne [vt_twin [$new getName] R]
      || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 997 "$name changed from [$old getName] to [$new getName], which is no Vt twin."
  }
  puts $report [format "%-60s %-24s %s" $name [$old getName] [$new getName]]
  incr changed
}
close $report
utl::info FLW 998 "$changed cells changed Vt, listed in vt_changes.rpt."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VT_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
