# Every supply pin on its net, every supply net a connected grid
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 0} {
  utl::error FLW 907 "$open supply pins are not connected."
}

# Before placement the grid is checked without the cells
set options {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    set options -floorplanning
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] {*}$options
  }
}
