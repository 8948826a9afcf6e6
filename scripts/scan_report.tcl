# Scan report of a routed layout, each chain traced from its scan input, in the stitching step's format
set layout $::env(SCAN_REPORT_LAYOUT)
if {![file readable $layout]} {
  utl::error FLW 1160 "Layout $layout is missing."
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  set lefs $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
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
set data_pin $::env(SCAN_DATA_PIN)
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# Buffers and inverters: one signal input and one signal output
proc scan_pass_output {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

# Scan data pins and output ports that a net reaches, through buffers and inverters
proc scan_reach {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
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
        continue
      }
      set output [scan_pass_output $inst]
      if {$output ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [list $flops $ports]
}

proc scan_output_net {inst} {
  foreach pin $::env(SCAN_OUTPUT_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 1161 "Scan flop [$inst getName] drives none of $::env(SCAN_OUTPUT_PINS)."
}

# Chains
set lines [list [format "%-6s %-6s %7s  %s" chain clock length "first and last flop"]]
set on_chain [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1162 "Scan input $index is missing or unconnected."
  }
  set net [$port getNet]
  set chain {}
  while 1 {
    lassign [scan_reach $net] flops ports
    if {[llength $flops] == 0} {
      if {[lsearch -exact $ports "scan_out\[$index\]"] < 0} {
        utl::error FLW 1163 "Scan chain $index stops after [llength $chain] flops, short of scan_out\[$index\]."
      }
      break
    }
    if {[llength $flops] > 1} {
      utl::error FLW 1164 "Scan chain $index forks after [llength $chain] flops, to [[lindex $flops 0] getName] and [[lindex $flops 1] getName]."
    }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} {
      utl::error FLW 1165 "Scan flop [$flop getName] is reached twice, from chains [dict get $on_chain [$flop getName]] and $index."
    }
    dict set on_chain [$flop getName] $index
    lappend chain $flop
    set net [scan_output_net $flop]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 1166 "Scan chain $index holds no flop."
  }
  lappend lines [format "%-6d %-6s %7d  %s %s" $index [lindex $chain_clocks $index] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $on_chain]} {
  utl::error FLW 1167 "$scan_flops scan flops, of which [dict size $on_chain] are on a chain."
}

set report [open $::env(SCAN_REPORT_FILE) w]
puts $report [join $lines \n]
close $report
utl::info FLW 1168 "[llength $chain_clocks] scan chains of [dict size $on_chain] flops traced."
