# Buffers that repair placed inside a region join its group, so that
# legalization keeps them where they were put
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 930 "$joined cells joined the group of the region they lie in."
