# Commands of a functional ECO's edit file, written by eco/transplant.py
set ::eco_block [ord::get_db_block]
set ::eco_new_cells {}
set ::eco_new_flops {}
set ::eco_clock_joins [dict create]
set ::eco_tmr_groups {}
set ::eco_removed {}
set ::eco_touched_nets [dict create]
set ::eco_emptied {}
set ::eco_flops_to_remove {}
set ::eco_pin_nets 0

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "ECO: no instance $name in the start layout."
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "ECO: instance $name has no pin $pin."
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

# Brackets in a new cell's name are escaped as the layout's own names have them, since a DEF reads a bare one as
# a bus bit and sign-off's extraction then misses the cell's pins
proc eco_cell {name master kind} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1003 "ECO: no master $master."
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    utl::error FLW 1004 "ECO: instance $name exists already."
  }
  set inst [odb::dbInst_create $::eco_block $cell [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_new_cells [$inst getName]
  if {$kind eq "flop"} {
    lappend ::eco_new_flops [$inst getName]
  }
}

proc eco_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    utl::error FLW 1005 "ECO: net $name exists already."
  }
  odb::dbNet_create $::eco_block $name
}

# A reference is {new NET}, {port NAME} or {pin INSTANCE PIN} of the start layout
proc eco_resolve {reference} {
  lassign $reference kind first second
  switch -- $kind {
    new {
      set net [$::eco_block findNet $first]
    }
    port {
      set bterm [$::eco_block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 1006 "ECO: no port $first."
      }
      set net [$bterm getNet]
    }
    pin {
      set iterm [eco_iterm $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block "eco_pin_net_[incr ::eco_pin_nets]"]
        $iterm connect $net
      }
    }
    default {
      utl::error FLW 1007 "ECO: unknown reference $reference."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1008 "ECO: reference $reference has no net."
  }
  return $net
}

# Pins of cells and nets that the layout holds with dont_touch change with it lifted for the moment
proc eco_rewire {iterm net} {
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Connecting a pin takes it off its former net, whose driver may then be dead
proc eco_connect {name pin reference} {
  set iterm [eco_iterm $name $pin]
  set net [eco_resolve $reference]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    eco_touch $old
    lappend ::eco_emptied $old
  }
  eco_rewire $iterm $net
  eco_touch $net
}

proc eco_remove_flop {name} {
  eco_inst $name
  lappend ::eco_flops_to_remove $name
}

proc eco_clock_join {name reference {moved ""}} {
  set inst [eco_inst $name]
  set clock [$inst findITerm CLK]
  if {$moved eq "moved"} {
    eco_touch [$clock getNet]
    eco_rewire $clock NULL
  }
  dict set ::eco_clock_joins [$inst getName] [eco_join_flop $reference]
}

# Nets of the start layout that carry the same signal, buffered copies of one another. The layout step hangs each
# new load on the nearest of them.
set ::eco_alike [dict create]
proc eco_alike {args} {
  set nets {}
  foreach reference $args {
    lassign $reference kind first second
    if {$kind eq "pin" && ([$::eco_block findInst $first] eq "NULL"
        || [[$::eco_block findInst $first] findITerm $second] eq "NULL"
        || [[[$::eco_block findInst $first] findITerm $second] getNet] eq "NULL")} {
      continue
    }
    lappend nets [eco_resolve $reference]
  }
  set names [lsort -unique [lmap net $nets {$net getName}]]
  foreach name $names {
    dict set ::eco_alike $name $names
  }
}

proc eco_tmr {first second third} {
  lappend ::eco_tmr_groups [list $first $second $third]
}

# The driver of a net, through clock buffers and inverters, up to a clock gate or a port
proc eco_clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list gate [string map {\\ {}} [$inst getName]]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list none [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none NULL]
}

# A flop of the start layout whose clock comes from the reference's port or gate through buffers alone
proc eco_join_flop {reference} {
  lassign $reference kind first
  if {$kind eq "flop"} {
    eco_inst $first
    return $first
  }
  foreach inst [$::eco_block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm ENA] ne "NULL"
        || [lsearch -exact $::eco_new_cells [$inst getName]] >= 0 || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[eco_clock_source [$clock getNet]] eq [list $kind $first]} {
      return [$inst getName]
    }
  }
  utl::error FLW 1009 "ECO: no flop is clocked from $kind $first through buffers alone."
}

# Loads of a net that lead only to scan data pins, through buffers
proc eco_scan_only {net data_pin} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq $data_pin} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs $other
      }
    }
    if {[llength $outputs] != 1 || [$inst findITerm CLK] ne "NULL"} {
      return 0
    }
    set next [[lindex $outputs 0] getNet]
    if {$next eq "NULL" || ![eco_scan_only $next $data_pin]} {
      return 0
    }
  }
  return 1
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Combinational cells whose outputs no longer reach anything go, back to registers and ports
proc eco_sweep {} {
  set removed 0
  while {[llength $::eco_emptied] > 0} {
    set net [lindex $::eco_emptied end]
    set ::eco_emptied [lrange $::eco_emptied 0 end-1]
    if {[catch {$net getName}] || [eco_loads $net] > 0 || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"
        || [$driver findITerm ENA] ne "NULL"} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      eco_rewire $iterm NULL
      eco_touch $pin_net
      lappend ::eco_emptied $pin_net
    }
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  return $removed
}

# A removed flop leaves its scan chain closed behind it: what its output fed in the chain takes its scan input
proc eco_take_out_flop {name} {
  set data_pin $::env(SCAN_DATA_PIN)
  set inst [eco_inst $name]
  set scan_in [[$inst findITerm $data_pin] getNet]
  set outputs {}
  foreach pin $::env(SCAN_OUTPUT_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  foreach net $outputs {
    if {![eco_scan_only $net $data_pin]} {
      utl::error FLW 1010 "ECO: removed flop $name still drives logic through [$net getName]."
    }
  }
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        eco_rewire $iterm $scan_in
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_in
    }
    eco_touch $scan_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_rewire $iterm NULL
      eco_touch $net
      lappend ::eco_emptied $net
    }
  }
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

# A removed flop first lets go of its data inputs, so that logic that only fed it, its own voter among it, is swept
proc eco_release_inputs {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}
        || $pin in [list CLK $::env(SCAN_DATA_PIN) $::env(SCAN_ENABLE_PIN)]} {
      continue
    }
    eco_rewire $iterm NULL
    eco_touch $net
    lappend ::eco_emptied $net
  }
}

# Nets over the library's fanout limit after the edits get their loads split: a tie cell is copied, and any other
# driver feeds the new loads, and as many of the start's as needed, through buffers of ECO_EDIT_BUFFER
proc eco_limit_fanout {} {
  if {![info exists ::env(ECO_EDIT_FANOUT)] || $::env(ECO_EDIT_FANOUT) eq ""} {
    return 0
  }
  set limit $::env(ECO_EDIT_FANOUT)
  set buffer [[ord::get_db] findMaster $::env(ECO_EDIT_BUFFER)]
  set added 0
  foreach name [lsort [dict keys $::eco_touched_nets]] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        # Clock and scan pins stay for the layout step, which joins them to nets with room
        if {$pin in [list CLK $::env(SCAN_DATA_PIN) $::env(SCAN_ENABLE_PIN)]} {
          continue
        }
        set new [expr {[lsearch -exact $::eco_new_cells [$inst getName]] >= 0}]
        lappend loads [list $new $iterm]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] - 1 <= $limit} {
      continue
    }
    # New loads move first
    set loads [lsort -integer -decreasing -index 0 $loads]
    set driver_master [[$driver getInst] getMaster]
    set tie [string match -nocase *tie* [$driver_master getName]]
    while {[llength [$net getITerms]] - 1 > $limit && [llength $loads] > 0} {
      set count [expr {min($limit, [llength $loads])}]
      set group [lrange $loads 0 [expr {$count - 1}]]
      set loads [lrange $loads $count end]
      incr added
      set cell_name "eco_fanout_${added}"
      set net_name "eco_fanout_net_${added}"
      set branch [odb::dbNet_create $::eco_block $net_name]
      if {$tie} {
        set cell [odb::dbInst_create $::eco_block $driver_master $cell_name]
        [$cell findITerm [[$driver getMTerm] getName]] connect $branch
      } else {
        set cell [odb::dbInst_create $::eco_block $buffer $cell_name]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $branch
          }
        }
      }
      foreach entry $group {
        eco_rewire [lindex $entry 1] $branch
      }
      lappend ::eco_new_cells $cell_name
      eco_touch $branch
    }
    if {[llength [$net getITerms]] - 1 > $limit} {
      utl::error FLW 1012 "ECO: net $name still drives [expr {[llength [$net getITerms]] - 1}] loads."
    }
  }
  return $added
}

proc eco_finish {} {
  foreach name $::eco_flops_to_remove {
    eco_release_inputs $name
  }
  set swept [eco_sweep]
  foreach name $::eco_flops_to_remove {
    eco_take_out_flop $name
  }
  incr swept [eco_sweep]

  # Nets left without pins
  set empty 0
  foreach name [dict keys $::eco_touched_nets] {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched_nets $name
      odb::dbNet_destroy $net
      incr empty
    }
  }
  foreach name $::eco_new_cells {
    foreach iterm [[$::eco_block findInst $name] getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  set split [eco_limit_fanout]
  if {$split > 0} {
    utl::info FLW 1013 "ECO edits: $split buffers and tie cells added to keep the fanout limit."
  }
  if {[info exists ::env(RESULTS_DIR)]} {
    set stream [open $::env(RESULTS_DIR)/eco_removed.txt w]
    puts $stream [join [lsort $::eco_removed] "\n"]
    close $stream
  }
  utl::info FLW 1011 "ECO edits: [llength $::eco_new_cells] cells added ([llength $::eco_new_flops] flops),\
    [llength $::eco_removed] removed ([llength $::eco_flops_to_remove] flops, $swept by the sweep),\
    [dict size $::eco_clock_joins] clock joins, $empty empty nets deleted,\
    [dict size $::eco_touched_nets] nets touched."
}
