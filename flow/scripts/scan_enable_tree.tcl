# Buffer tree on scan_en, built from the placed scan flops upwards
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
foreach mterm [$buffer getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    if {[$mterm getIoType] eq "INPUT"} {
      set input_pin [$mterm getName]
    } else {
      set output_pin [$mterm getName]
    }
  }
}

# Every scan flop's enable and every inferred clock gate's test pin goes straight
# to the port. Buffers and inverters that placement had put on the enable then
# drive nothing and are removed.
set root [[$block findBTerm scan_en] getNet]
set old {}
set sinks {}
foreach inst [$block getInsts] {
  set enable NULL
  if {[$inst findITerm $::env(SCAN_DATA_PIN)] ne "NULL"} {
    set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  } elseif {![string match $::env(CLOCK_UNIT_GATES) [$inst getName]]} {
    foreach pattern $::env(CLOCK_GATE_CELLS) {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set enable [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
      }
    }
  }
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne $root} {
    dict set old [$net getName] $net
  }
  $enable disconnect
  $enable connect $root
  lappend sinks [concat [$inst getLocation] [list $enable]]
}
set removed 0
set names [dict keys $old]
while {[llength $names] > 0} {
  set net [$block findNet [lindex $names 0]]
  set names [lrange $names 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set drivers {}
      break
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] == 0} {
    continue
  }
  foreach driver $drivers {
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $root} {
        lappend names [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
utl::info FLW 922 "scan_en reaches [llength $sinks] scan flops and clock gates, $removed cells of the old enable net removed."

# Each level groups sinks into columns across the spread, then into runs up each column
set level 0
while {[llength $sinks] > $fanout} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set clusters [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set columns [expr {max(1, min($clusters, round(sqrt($clusters * double($width) / $height))))}]
  set by_x [lsort -integer -index 0 $sinks]
  set count [llength $by_x]
  set next {}
  set serial 0
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]]
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr {$start + $fanout - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set name "scan_en_tree_${level}_$serial"
      set inst [odb::dbInst_create $block $buffer "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm $output_pin] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      set input [$inst findITerm $input_pin]
      $input connect $root
      lappend next [list $x $y $input]
      incr serial
    }
  }
  utl::info FLW 921 "scan_en tree level $level: $serial buffers."
  set sinks $next
  incr level
}
global_connect
