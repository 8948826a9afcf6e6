# Replace each flip-flop by its scan twin, keeping name and connections
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins by name prefix
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    continue
  }
  dict set twins $name NULL
  foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    if {[string first $plain $name] == 0} {
      set twin [$db findMaster $scan[string range $name [string length $plain] end]]
      if {$twin ne "NULL"} {
        dict set twins $name $twin
      }
    }
  }
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set twin [dict get $twins [[$inst getMaster] getName]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 901 "Scan twin [$twin getName] of $name lacks pin $pin."
    }
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# Test pins of the inferred clock gates from their tie cells to scan_en, so that every gate is open in scan shift.
# The RTL's unit gates keep test_mode, which streams pixels with them open: an inferred gate opened by test_mode
# would load its registers in every cycle.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set gates {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]] && ![string match $::env(CLOCK_UNIT_GATES) [$inst getName]]} {
      lappend gates $inst
    }
  }
}
set removed 0
foreach inst $gates {
  # Synthesis ties the pin low, on IHP through buffers that keep the tie's fanout within the limit
  set test_pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
  set net [$test_pin getNet]
  set tied 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match -nocase *tielo* $master]} {
      set tied 1
      break
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {!$tied} {
    utl::error FLW 909 "Test pin of clock gate [$inst getName] is not tied low."
  }
  set nets [list [$test_pin getNet]]
  $test_pin disconnect
  $test_pin connect $enable_net

  # The tie and its buffers go once nothing else reads them
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy [$driver getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 916 "Test pins of [llength $gates] inferred clock gates moved to scan_en, $removed tie cells and buffers removed."

# Constraints on the replaced instances went with them: read them again for the new ones
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Registers left without scan
set plain [get_cells -quiet [all_registers -edge_triggered]]
set left {}
foreach cell $plain {
  set master [$db findMaster [get_property [get_property $cell liberty_cell] name]]
  if {[$master findMTerm $::env(SCAN_DATA_PIN)] eq "NULL"} {
    lappend left [get_full_name $cell]
  }
}
utl::info FLW 902 "Swapped $swapped flip-flops for scan flip-flops, [llength $left] registers stay without scan."
foreach name $left {
  puts "  no scan: $name"
}
