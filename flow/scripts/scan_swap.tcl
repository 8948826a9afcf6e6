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
