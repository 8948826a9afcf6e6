# Scan chains by location, one clock to each chain
set block [ord::get_db_block]
set data_pin $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# Scan flops by clock
set clock_of [dict create]
set flops [dict create]
foreach clock [lsort -unique $chain_clocks] {
  dict set flops $clock {}
  foreach cell [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm $data_pin] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_of $name]} {
      utl::error FLW 910 "Scan flop $name is clocked by [dict get $clock_of $name] and $clock."
    }
    dict set clock_of $name $clock
    dict lappend flops $clock [list $inst $cell]
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] ne "NULL" && ![dict exists $clock_of [$inst getName]]} {
    utl::error FLW 911 "Scan flop [$inst getName] has no chain clock."
  }
}
set ::scan_clock_of $clock_of

# A chain may not end on a synchronizer's first stage, which must drive its
# second stage alone, nor on a flop that already drives a port, directly or
# through buffers
proc scan_drives_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return 0
}

proc scan_chain_end_ok {entry} {
  lassign $entry inst cell
  if {[scan_drives_port [[$inst findITerm [lindex $::env(SCAN_OUTPUT_PINS) 0]] getNet]]} {
    return 0
  }
  if {[string match *first_stage* [$inst getName]]} {
    return 0
  }
  set clock [dict get $::scan_clock_of [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set source [sta::sta_to_db_inst [get_cells -quiet -of_objects $start]]
      if {$source eq "NULL"} {
        continue
      }
      set source [$source getName]
      if {[dict exists $::scan_clock_of $source] && [dict get $::scan_clock_of $source] ne $clock} {
        return 0
      }
    }
  }
  return 1
}

# Chains of one clock share its flops in bands from south to north. Each chain
# runs east along the upper half of its band and back west along the lower half,
# so both ends lie near the scan ports on the west edge.
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  set by_y {}
  foreach entry [dict get $flops $clock] {
    lassign [[lindex $entry 0] getLocation] x y
    lappend by_y [list $x $y $entry]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set count [llength $by_y]
  set bands [llength $indices]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $by_y $first [expr {$middle - 1}]]]
    set upper [lsort -integer -index 0 [lrange $by_y $middle $last]]
    set chain {}
    foreach item [concat $upper $lower] {
      lappend chain [lindex $item 2]
    }
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && ![scan_chain_end_ok [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < [llength $chain] - 1} {
      set moved [lrange $chain [expr {$end + 1}] end]
      set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lreverse $moved] [list [lindex $chain $end]]]
    }
    dict set chains [lindex $indices $band] $chain
  }
}

proc scan_output_net {block inst} {
  foreach pin $::env(SCAN_OUTPUT_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $iterm connect $net
    }
    return $net
  }
  utl::error FLW 912 "Scan flop [$inst getName] has none of the outputs $::env(SCAN_OUTPUT_PINS)."
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 913 "Port $name is missing."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Once the port is off it, the tie and any
# buffers that drove the port alone are removed.
proc scan_untie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      utl::error FLW 915 "A scan output is driven by logic, not by a tie cell."
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_untie $input
  }
}

# Stitch
set enable_net [scan_port_net $block scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first and last flop"]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set net [scan_port_net $block "scan_in\[$index\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm $data_pin] connect $net
    [$inst findITerm $enable_pin] connect $enable_net
    set net [scan_output_net $block $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  scan_untie $tie_net
  $port connect $net

  puts $report [format "%-6d %-6s %7d  %s %s" $index [lindex $chain_clocks $index] [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report
utl::info FLW 914 "Stitched [dict size $chains] scan chains of [dict size $clock_of] flops."
