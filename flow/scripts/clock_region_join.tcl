# Clock buffers into the regions of their loads. The tree builder places its
# cells clear of the regions, whose groups they do not belong to, so a tree
# whose loads all lie in one region had its buffers put in the channels and
# the middle region's margins, up to 130 um from their loads, where their
# wires broke the clock slew limit. Each buffer whose loads all belong to one
# group joins it, deepest first, and detailed placement then legalizes it.
#
# A buffer goes to the centre of its loads, except the first buffer behind a
# clock gate in the same region, which goes beside the gate. The gate is the
# weakest driver of the tree. With that buffer at the centre of its own
# loads, an inferred gate drove 17 to 19 um of wire on average, the packer's
# output gate had an output slew of 72 ps at the slow corner, and the grade's
# packer output registers came 44.7 ps after the mean clock arrival, over
# the port skew limit of 42.35 ps.
set block [ord::get_db_block]

proc ::clock_join_gate {inst} {
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The clock gate that drives a buffer, or an empty string
proc ::clock_buffer_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [::clock_join_gate [$driver getInst]]} {
      return [$driver getInst]
    }
  }
  return ""
}

proc ::clock_buffer_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [string match clkbuf_* [$inst getName]]} {
    lappend buffers $inst
  }
}

# A buffer's loads may be buffers that join in an earlier pass
set joined 0
set beside_gates 0
for {set pass 0} {$pass < 8} {incr pass} {
  set progress 0
  foreach inst $buffers {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads [::clock_buffer_loads $inst]
    foreach load $loads {
      set group [$load getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set groups [lsort -unique $groups]
    if {[llength $loads] == 0 || [llength $groups] != 1 || [lindex $groups 0] eq ""} {
      continue
    }
    [$block findGroup [lindex $groups 0]] addInst $inst
    set gate [::clock_buffer_gate $inst]
    if {$gate ne "" && [$gate getGroup] ne "NULL" && [[$gate getGroup] getName] eq [lindex $groups 0]} {
      $inst setLocation {*}[$gate getLocation]
      incr beside_gates
    } else {
      $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    }
    incr joined
    incr progress
  }
  if {$progress == 0} {
    break
  }
}
utl::info FLW 931 "$joined clock buffers joined the region of their loads, of [llength $buffers] outside any,\
  $beside_gates of them beside the clock gate that drives them."
if {$joined > 0} {
  detailed_placement
}
