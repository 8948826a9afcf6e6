# Setup repair on estimated wires, so that the placed design is timed as it will be built
estimate_parasitics -placement
repair_timing_helper -setup

# Repair moves cells without regard to their regions, and legalization puts them
# back, far from where repair timed them. A second round repairs the legal
# places; long wires, such as the coefficient buses that run the strip's length
# to each region's register stage, get repeaters first.
source $::env(FLOW_SCRIPTS)/region_members.tcl
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_helper -setup
