# css_ihp's wire values at both corners, from the technology alone
define_corners slow fast
read_liberty -corner slow $::env(LAYER_RC_SLOW_LIB)
read_liberty -corner fast $::env(LAYER_RC_FAST_LIB)
read_lef $::env(TECH_LEF)
source [file join [file dirname [info script]] .. flow scripts ihp_layer_rc.tcl]
