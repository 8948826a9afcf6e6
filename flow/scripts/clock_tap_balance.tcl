# Taps further east come later on the trunk, and the trees behind clock gates
# are deeper than the parts' own. Each earlier tap or gate gets delay buffers
# in front of it until its registers arrive no more than CLOCK_TAP_SPREAD
# before those of the latest one, since the port budgets count from the mean
# arrival and port registers sit in the west and middle regions. The trunk is
# timed on its global routes: from the placement it came out twice as slow,
# and the padded west region then came 0.8 ns after the engines.
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# Register clock pins below a net, through buffers, inverters and clock gates
proc ::clock_tap_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set signals {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend signals $pin
      }
    }
    set passes [expr {[llength $signals] == 2}]
    foreach pattern $::env(CLOCK_GATE_CELLS) {
      if {[string match $pattern $master]} {
        set passes 1
      }
    }
    set output ""
    foreach pin $signals {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {$passes && $output ne ""} {
      lappend found {*}[::clock_tap_registers $output]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Mean clock arrival of a sample of the registers, midway between early and late
proc ::clock_tap_arrival {registers corner} {
  set step [expr {max(1, [llength $registers] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set iterm [lindex $registers $index]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 945 "No clock arrival found below a tap."
  }
  return [expr {$sum / $count}]
}

# Trunk and trees timed on a first global route
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Taps and clock gates on the trunk, each with its registers
set taps {}
set unpadded {}
foreach inst [$block getInsts] {
  set gate 0
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set gate 1
    }
  }
  if {!$gate && ![string match clock_tap_* [$inst getName]]} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set registers [::clock_tap_registers [$iterm getNet]]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {!$gate || ($driver ne "NULL" && [string match clock_trunk_* [[$driver getInst] getName]])} {
        set input $iterm
      }
    }
  }
  if {$input ne ""} {
    set arrival [::clock_tap_arrival $registers $corner]
    set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
    dict set taps $name [list $input $registers $arrival]
    dict set unpadded $name $arrival
  }
}
set latest [tcl::mathfunc::max {*}[lmap {name tap} $taps {lindex $tap 2}]]
set target [expr {$latest - $::env(CLOCK_TAP_SPREAD)}]

# One more delay buffer in front of every tap that is still short, then the
# new nets are routed and every tap is timed again
set dbu [$block getDbUnitsPerMicron]
set pads [dict create]
set stages [dict create]
for {set round 0} {$round < 16} {incr round} {
  set short {}
  dict for {name tap} $taps {
    lassign $tap input registers arrival
    set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0.0}]
    if {$target - $arrival > $stage / 2} {
      lappend short $name
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach name $short {
    lassign [dict get $taps $name] input registers arrival
    set trunk_net [$input getNet]
    set load [$input getInst]
    unset_dont_touch [$trunk_net getName]
    unset_dont_touch [$load getName]
    lassign [$load getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) \
      -load_pins [get_pins [$load getName]/[[$input getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad_$name -net_name clock_pad_$name
    set pad [[[$input getNet] getFirstOutput] getInst]
    foreach object [list $pad $load $trunk_net] {
      set_dont_touch [$object getName]
    }
    foreach iterm [$pad getITerms] {
      if {[$iterm isInputSignal]} {
        dict set taps $name [list $iterm $registers $arrival]
      }
    }
    dict incr pads $name
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach name $short {
    lassign [dict get $taps $name] input registers arrival
    set later [::clock_tap_arrival $registers $corner]
    dict set stages $name [expr {max($later - $arrival, 0.0)}]
    dict set taps $name [list $input $registers $later]
  }
}
# Trim with the delay buffers' Vt twins, which share their footprint. Each
# padded tap tries every count of its buffers in a faster or a slower twin
# and keeps the one whose registers arrive nearest the middle of the window
# below the latest tap. A delay buffer is a step of about 30 ps on ASAP7,
# and a twin moves it by a few, so trimming narrows what the steps leave.
if {[env_var_exists_and_non_empty CLOCK_PAD_TRIM_CELLS]} {
  set aim [expr {$latest - $::env(CLOCK_TAP_SPREAD) / 2.0}]
  set twins [lmap name $::env(CLOCK_PAD_TRIM_CELLS) {[ord::get_db] findMaster $name}]
  set default [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
  dict for {name count} $pads {
    lassign [dict get $taps $name] input registers arrival
    set chain {}
    set pad [$input getInst]
    while {$pad ne "" && [string match clock_pad_* [$pad getName]] && [llength $chain] < $count} {
      lappend chain $pad
      set next ""
      foreach iterm [$pad getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set next [$load getInst]
            }
          }
        }
      }
      set pad $next
    }
    foreach pad $chain {
      $pad setDoNotTouch 0
    }
    set best [list [expr {abs($arrival - $aim)}] $default 0 $arrival]
    foreach twin $twins {
      if {$twin eq $default} {
        continue
      }
      for {set used 1} {$used <= [llength $chain]} {incr used} {
        foreach pad [lrange $chain 0 [expr {$used - 1}]] {
          $pad swapMaster $twin
        }
        set trial [::clock_tap_arrival $registers $corner]
        if {abs($trial - $aim) < [lindex $best 0]} {
          set best [list [expr {abs($trial - $aim)}] $twin $used $trial]
        }
        foreach pad $chain {
          $pad swapMaster $default
        }
      }
    }
    lassign $best gap twin used trimmed
    foreach pad [lrange $chain 0 [expr {$used - 1}]] {
      $pad swapMaster $twin
    }
    foreach pad $chain {
      $pad setDoNotTouch 1
    }
    dict set taps $name [list $input $registers $trimmed]
    utl::info FLW 947 [format "Tap %s: %d of %d delay buffers in %s, registers arrive at %.3f for %.3f." \
      $name $used [llength $chain] [$twin getName] $trimmed $arrival]
  }
}

dict for {name tap} $taps {
  lassign $tap input registers arrival
  utl::info FLW 946 [format "Tap %s: %d registers arrive at %.3f, %.3f after %d delay buffers, latest tap %.3f." \
    $name [llength $registers] [dict get $unpadded $name] $arrival \
    [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}] $latest]
}

# The compute reset leaves the reset synchronizer in the west region and must
# reach the engines at the far end of the die within one period. Behind the
# west tap's delay buffers it launched up to 0.5 ns after the registers that
# take it, so the synchronizer's output flops hang on the trunk ahead of
# their tap's delay buffers. Hold repair at global routing then delays the
# short reset paths beside them, which switch only at a reset.
if {[env_var_exists_and_non_empty CLOCK_EARLY_REGISTERS]} {
  dict for {name tap} $taps {
    lassign $tap input registers arrival
    set trunk_net [$input getNet]
    foreach iterm $registers {
      set inst [$iterm getInst]
      set early 0
      foreach pattern $::env(CLOCK_EARLY_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
          set early 1
        }
      }
      if {$early} {
        dict lappend early_pins [$trunk_net getName] $iterm
      }
    }
  }
  if {![info exists early_pins]} {
    utl::error FLW 949 "No register matches CLOCK_EARLY_REGISTERS."
  }

  # One buffer on the trunk for every cluster of them, within the fanout limit
  set moved 0
  dict for {net_name pins} $early_pins {
    set trunk_net [$block findNet $net_name]
    unset_dont_touch $net_name
    for {set first 0} {$first < [llength $pins]} {incr first $::env(CLOCK_EARLY_FANOUT)} {
      set cluster [lrange $pins $first [expr {$first + $::env(CLOCK_EARLY_FANOUT) - 1}]]
      set x 0
      set y 0
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $trunk_net
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set name clock_early_$moved
      insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) \
        -load_pins [lmap iterm $cluster {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list [expr {double($x) / [llength $cluster] / $dbu}] [expr {double($y) / [llength $cluster] / $dbu}]] \
        -buffer_name $name -net_name $name
      set driver [[[lindex $cluster 0] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
        utl::error FLW 950 "No buffer $name was inserted for the early registers."
      }
      [$driver getInst] setDoNotTouch 1
      incr moved [llength $cluster]
    }
    set_dont_touch $net_name
  }
  detailed_placement
  utl::info FLW 948 "$moved registers hang on the trunk ahead of their taps' delay buffers."
}

# Port budgets against the balanced tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
