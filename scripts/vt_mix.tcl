# Vt mix and typical leakage of one routed database by unit, for vt_mix.py
foreach file $::env(TYPICAL_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Functional mode, for the constants that set each cell's leakage state
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc value {values key default} {
  if {[dict exists $values {*}$key]} {
    return [dict get $values {*}$key]
  }
  return $default
}

proc plain {name} {
  string map {\\ {}} $name
}

proc sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]
}

# Units by hierarchy. Cells that the layout flow added carry no module's name
# and join the unit of the cells that they drive, or the step loop whose
# registers they feed.
array unset unit
set added {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^gen_engine\[(\d+)\]\.u_engine\.} $name -> engine]} {
    set unit($name) "engine $engine"
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> module]} {
    set unit($name) $module
  } elseif {[string match clkbuf_* $name]} {
    set unit($name) "clock tree"
  } elseif {[regexp {^(rebuffer|hold|remap|split|load_slew|wire|repeater|place|max_length|fanout)[0-9_]} $name]} {
    lappend added $inst
  } else {
    set unit($name) top
  }
}

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Step loop of each engine: the ring's registers, which are all of the
# engine's registers but the weight stage and the clock gate, and every
# gate in the cone that feeds their data pins
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^gen_engine\[(\d+)\]\.u_engine\.(.*)$} $name -> engine local]
      || ![sequential [$inst getMaster]] || [string match {weight\[*} $local] || [string match u_clock_gate* $local]} {
    continue
  }
  set unit($name) "engine $engine loop"
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend front [driver $iterm]
    }
  }
  while {[llength $front]} {
    set front [lassign $front cell]
    if {$cell eq "NULL" || [sequential [$cell getMaster]]} {
      continue
    }
    set cell_name [plain [$cell getName]]
    if {[info exists unit($cell_name)] && $unit($cell_name) ne "engine $engine"} {
      continue
    }
    set unit($cell_name) "engine $engine loop"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend front [driver $iterm]
      }
    }
  }
}
foreach name [array names unit] {
  if {[regexp {^engine \d+$} $unit($name)]} {
    set unit($name) "$unit($name) rest"
  }
}

# Added cells join the unit that most of their loads belong to
for {set pass 0} {$pass < 20 && [llength $added]} {incr pass} {
  set left {}
  foreach inst $added {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_name [plain [[$load getInst] getName]]
        if {[$load isInputSignal] && [info exists unit($load_name)]} {
          dict incr votes $unit($load_name)
        }
      }
      if {[llength [$net getBTerms]]} {
        dict incr votes top
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set unit([plain [$inst getName]]) $best
  }
  set added $left
}
foreach inst $added {
  set unit([plain [$inst getName]]) top
}

# Count, area and leakage of each unit and Vt. Only logic cells and flops
# count in the mix, as in the targets' cell count. Leakage is that of every
# cell with a Liberty view, from the timer's power report.
set figures [dict create]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set vt other
  regexp {_(R|L|SL)$} [$master getName] -> vt
  set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
  set key [list $unit($name) $vt]
  dict set figures $key leakage [expr {[value $figures [list $key leakage] 0.0] + [lindex $power 2]}]
  if {[$master getType] eq "CORE"} {
    dict set figures $key cells [expr {[value $figures [list $key cells] 0] + 1}]
    dict set figures $key area [expr {[value $figures [list $key area] 0.0] \
      + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

set channel [open $::env(VT_MIX_FIGURES) w]
puts $channel "unit\tvt\tcells\tarea_um2\tleakage_w"
dict for {key values} $figures {
  lassign $key unit_name vt
  puts $channel [format "%s\t%s\t%d\t%.4f\t%.6e" $unit_name $vt [value $values cells 0] \
    [value $values area 0.0] [value $values leakage 0.0]]
}
tee -variable total -quiet {report_power -digits 4}
foreach line [split $total "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage all]} {
    puts $channel "total\treport_power\t0\t0\t$leakage"
  }
}
close $channel
