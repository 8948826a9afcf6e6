# Platform values, with the kit's via resistance and sign-off's corner
# factors on wire capacitance
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives each via a tenth of the resistance in the technology
# LEF (2 against 20 ohms on Via1 to Via4), and the database keeps that value
# for extraction too. Sign-off extracts with the LEF's values, and on the long
# nets of the coefficient buses read 1.5 to 3.7 times the flow's resistance.
set lef [open $::env(TECH_LEF)]
set lef_lines [split [read $lef] "\n"]
close $lef
set via_ohms [dict create]
set layer ""
foreach line $lef_lines {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer ne ""} {
    regexp {^TYPE\s+(\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set via_ohms $layer $ohms
    }
    if {[regexp "^END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
      set layer ""
    }
  }
}
if {[dict size $via_ohms] == 0} {
  error "ihp_layer_rc: no via resistance in $::env(TECH_LEF)"
}

# set_layer_rc takes kilohms, the database ohms
set tech [ord::get_db_tech]
dict for {via ohms} $via_ohms {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  set stored [[$tech findLayer $via] getResistance]
  if {abs($stored - $ohms) > 1e-6 * $ohms} {
    error "ihp_layer_rc: $via holds $stored ohms after set_layer_rc, not $ohms"
  }
}

# Sign-off extracts once with the kit's rules and scales all capacitance by
# corner (WIRE_CAP_FACTORS). Without the factor the estimates read long wires
# about 10% fast at the slow corner, and repair leaves them at the smallest
# repeaters. Each loaded corner with a factor gets the platform's values with
# its capacitance scaled.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach corner [sta::corners] {
  set name [$corner name]
  if {![dict exists $::env(WIRE_CAP_FACTORS) $name]} {
    continue
  }
  set factor [dict get $::env(WIRE_CAP_FACTORS) $name]
  set scaled 0
  foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
          $line -> layer resistance capacitance]} {
      set_layer_rc -corner $name -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                $line -> kind resistance capacitance]} {
      set_wire_rc -corner $name -$kind -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
      incr scaled
    }
  }
  # Seven lines of layer and wire values in the platform's file
  if {$scaled != 7} {
    error "ihp_layer_rc: scaled $scaled lines of $::env(PLATFORM_DIR)/setRC.tcl, not 7"
  }
  dict for {via ohms} $via_ohms {
    set_layer_rc -corner $name -via $via -resistance [expr {$ohms / 1000.0}]
  }
  puts "Wire capacitance at corner $name scaled by $factor"
}
