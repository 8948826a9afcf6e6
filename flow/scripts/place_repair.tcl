# Setup repair on estimated wires, so that the placed design is timed as it will be built
estimate_parasitics -placement
repair_timing_helper -setup

# Repair moves cells without regard to their regions, and legalization puts them
# back, far from where repair timed them. A second round repairs the legal
# places; long wires, such as the coefficient buses that run the strip's length
# to each region's register stage, get repeaters first.
source $::env(FLOW_SCRIPTS)/region_members.tcl
detailed_placement

# With SECOND_ROUND_REBUFFER, the first round's buffers go, since they are
# strung between cells that legalization moved. Kept on IHP, they led a
# compute reset net 10 mm through 47 repeaters to a register 2.6 mm away, and
# the placement read -2.7 ns.
if {[env_var_equals SECOND_ROUND_REBUFFER 1]} {
  set repair_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|max_length|load_slew|split)[0-9]+$} $name]} {
      set cell [get_cells $name]
      if {[get_property [get_property $cell liberty_cell] is_buffer]} {
        lappend repair_buffers $cell
      }
    }
  }
  utl::info FLW 931 "Removing [llength $repair_buffers] buffers of the first round."
  # remove_buffers with no argument would strip every buffer
  if {[llength $repair_buffers] > 0} {
    remove_buffers {*}$repair_buffers
  }
  detailed_placement
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_helper -setup
