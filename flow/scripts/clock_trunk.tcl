# Clock wires estimated on the tree's layer, where the level sets one
source $::env(FLOW_SCRIPTS)/clock_wires.tcl

if {![env_var_exists_and_non_empty CLOCK_TRUNK] || !$::env(CLOCK_TRUNK)} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set root_net [$root_port getNet]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Clock gates, and the RTL's unit gates on the root net
proc ::clock_gate {inst} {
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[::clock_gate $inst] && [string match $::env(CLOCK_UNIT_GATES) [$inst getName]]} {
    lappend gates $inst
  }
  lappend sinks $iterm
}

# Nets behind every clock gate, on both clocks and at any depth: the unit
# gates', the inferred gates' beside them and behind them, and those of the
# register file's gates on hclk. Each gate stays beside the logic of its
# enable, where placement put it. A trial that moved each unit gate to the
# centre of its registers lengthened the test controls' path to engine 1's
# gate, which then read -1.69 ns at global routing against -1.35 ns before,
# and repair there gave up early.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![::clock_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gated_nets [$iterm getNet]
    }
  }
}

# Taps along the trunk: each region is cut into parts of at most
# CLOCK_TAP_SPAN, and each part gets a tap at its centre
set sections {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set parts [expr {max(1, int(ceil(double($width) / ($::env(CLOCK_TAP_SPAN) * $dbu))))}]
  for {set part 0} {$part < $parts} {incr part} {
    set from [expr {[$box xMin] + $width * $part / $parts}]
    set to [expr {[$box xMin] + $width * ($part + 1) / $parts}]
    lappend sections [list $from $to [$region getName]_$part]
  }
}
set sections [lsort -integer -index 0 $sections]

# Each register joins the part that holds it, or the nearest part in a
# channel. Each unit gate hangs on the trunk itself, beside its part's tap,
# so that its registers' tree and the part's own tree both start at the trunk
# and can be balanced against each other. A unit gate's registers come
# latest, so the gate gets no tap buffer of its own.
#
# An inferred gate on the root net joins its part like a register, and the
# part's tree, built after the tree behind the gate, balances the gate's
# branch against the part's own registers. On the trunk each of up to a few
# hundred such gates would be one more trunk load and one more branch for the
# tap balancing to pad with delay buffers, which run in every cycle while the
# gate saves power only when it is shut.
set groups {}
set members [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  set best_gap ""
  foreach section $sections {
    lassign $section from to name
    set gap [expr {$x < $from ? $from - $x : ($x > $to ? $x - $to : 0)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  if {$inst in $gates} {
    lappend groups [list $x gate $iterm]
  } else {
    dict lappend members $best $iterm
  }
}
foreach section $sections {
  lassign $section from to name
  if {[dict exists $members $name]} {
    lappend groups [list [expr {($from + $to) / 2}] $name [dict get $members $name]]
  }
}

# Tap buffers on the centre line, each driving its part's registers. Taps
# lists the trunk's loads from west to east, gates included.
set taps {}
set tap_nets {}
foreach group [lsort -integer -index 0 $groups] {
  lassign $group x name iterms
  if {$name eq "gate"} {
    lappend taps [list $x $iterms 1 [[$iterms getInst] getName]]
    continue
  }
  set pins [lmap iterm $iterms {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  insert_buffer -buffer_cell $::env(CLOCK_TAP_BUFFER) -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
    -buffer_name clock_tap_$name -net_name clock_tap_$name
  set tap_net [[lindex $iterms 0] getNet]
  set tap [[$tap_net getFirstOutput] getInst]
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lappend taps [list $x $input [llength $pins] $name]
  lappend tap_nets $tap_net
}

# Trunk repeaters from the west pin eastwards, at most CLOCK_TRUNK_SPACING
# apart, each driving the taps up to the next one. They are put in from the
# east end back, each in front of the pins that its segment feeds, so the
# first one stands at the pin and serves as the port's buffer.
set port_box [$root_port getBBox]
set start_x [lindex $sections 0 0]
set end_x [lindex $taps end 0]
set segments [expr {max(1, int(ceil(double($end_x - $start_x) / ($::env(CLOCK_TRUNK_SPACING) * $dbu))))}]
set pitch [expr {($end_x - $start_x) / $segments}]
set next_input ""
set trunk {}
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  set from [expr {$start_x + $segment * $pitch}]
  set loads {}
  foreach tap $taps {
    lassign $tap x input
    if {$x >= $from && ($segment == $segments - 1 || $x < $from + $pitch)} {
      lappend loads $input
    }
  }
  if {$next_input ne ""} {
    lappend loads $next_input
  }
  set y [expr {$segment == 0 ? ([$port_box yMin] + [$port_box yMax]) / 2 : $trunk_y}]
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $pins \
    -location [list [expr {double($from) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_trunk_$segment -net_name clock_trunk_$segment
  set trunk_net [[lindex $loads 0] getNet]
  set repeater [[$trunk_net getFirstOutput] getInst]
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      set next_input $iterm
    }
  }
  lappend trunk $repeater $trunk_net
  utl::info FLW 941 [format "Trunk repeater %s at %.1f um drives %d taps and %s." [$repeater getName] \
    [expr {double($from) / $dbu}] [expr {[llength $loads] - ($segment < $segments - 1)}] \
    [expr {$segment < $segments - 1 ? "the next repeater" : "no repeater"}]]
}

# Trunk wires at twice the width and spacing, and kept from repair
create_ndr -name clock_trunk -width *2 -spacing *2
foreach {repeater trunk_net} $trunk {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
  set_dont_touch [$repeater getName]
  set_dont_touch [$trunk_net getName]
}
foreach tap $taps {
  lassign $tap x input count name
  set_dont_touch [[$input getInst] getName]
  utl::info FLW 942 [format "Tap %s at %.1f um drives %d sinks." $name [expr {double($x) / $dbu}] $count]
}

# Tree settings of every call below and of the flow's own
set cts_args {}
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST -buf_list 1

# Trees behind the clock gates, deepest first. A gate's net must be listed,
# or its registers hang on the gate without a tree. The tree builder does not
# balance the listed nets of one call against each other: built together with
# the taps, an inferred gate's registers came 100 ps after the rest of its
# part on ASAP7, and the register file's gated registers 90 ps after the rest
# of hclk. A tree built after the trees below its gates takes their delay into
# account, so each depth of gates gets a call of its own, from the gates
# behind the unit gates up to the unit gates and the gates on the taps.
set depths [dict create]
foreach net $gated_nets {
  set depth 0
  set above $net
  while {$above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
    set driver [[$above getFirstOutput] getInst]
    if {[::clock_gate $driver]} {
      incr depth
      set above [[$driver findITerm $::env(CLOCK_GATE_CLOCK_PIN)] getNet]
      continue
    }
    set above NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set above [$iterm getNet]
      }
    }
  }
  dict lappend depths $depth [$net getName]
}
#
# These trees take no inverters. After this hook the stage clones every clock
# inverter next to its registers, which hung 34 clones on one tree buffer
# behind engine 0's gate on IHP, over the fanout limit of 8.
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty CLOCK_TREE_DONT_USE]} {
  set_dont_use $::env(CLOCK_TREE_DONT_USE)
}
foreach depth [lsort -integer -decreasing [dict keys $depths]] {
  utl::info FLW 943 "Trees behind [llength [dict get $depths $depth]] clock gates at depth $depth."
  clock_tree_synthesis -clk_nets [dict get $depths $depth] -no_inverters {*}$cts_args
}

# Local trees under the taps, and the other clocks' trees from their ports,
# in the flow's own call
set tree_nets [lmap net $tap_nets {$net getName}]
foreach port $::env(CLOCK_TRUNK_OTHER_PORTS) {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $cts_args]
