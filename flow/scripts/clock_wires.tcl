# Clock wires estimated on the layer that the tree will use. The platform's
# clock value is about 2.7 times the resistance of ASAP7's M5.
if {[env_var_exists_and_non_empty CLOCK_WIRE_LAYER]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
