# Stream input over the middle region, stream output under it, the rest on the west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set middle [$block findRegion middle]
if {$middle eq "NULL"} {
  utl::error FLW 906 "Pin placement needs the middle region."
}
set span [lindex [$middle getBoundaries] 0]
set from [expr {double([$span xMin]) / $dbu}]
set to [expr {double([$span xMax]) / $dbu}]

set north [get_ports s_axis_*]
set south [get_ports m_axis_*]
set west {}
foreach port [get_ports *] {
  if {$port ni $north && $port ni $south} {
    lappend west $port
  }
}

set_io_pin_constraint -pin_names $north -region top:$from-$to
set_io_pin_constraint -pin_names $south -region bottom:$from-$to
set_io_pin_constraint -pin_names $west -region left:*
