# Clock buffers into the regions of their loads. The tree builder places its
# cells clear of the regions, whose groups they do not belong to, so a tree
# whose loads all lie in one region had its buffers put in the channels and
# the middle region's margins, up to 130 um from their loads, where their
# wires broke the clock slew limit. Each buffer whose loads all belong to one
# group joins it at the centre of its loads, deepest first, and detailed
# placement then legalizes it there.
set block [ord::get_db_block]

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
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr joined
    incr progress
  }
  if {$progress == 0} {
    break
  }
}
utl::info FLW 931 "$joined clock buffers joined the region of their loads, of [llength $buffers] outside any."
if {$joined > 0} {
  detailed_placement
}
