# Powell-CSS on ASAP7, functional mode, in ps and fF

# A speed grade that reads this file names its own compute period in css_grade_clk_period.
set css_clk_period [expr {[info exists css_grade_clk_period] ? $css_grade_clk_period : 941.2}]
set css_hclk_period 2500.0
set css_setup_uncertainty 28.0
set css_hold_uncertainty 8.0
set css_port_driver BUFx4_ASAP7_75t_R
set css_port_load 4.0
set css_stream_delay 375.0
set css_ahb_delay 1375.0
set css_test_share 0.4

# The shared files lie beside this one, or in CSS_CONSTRAINTS where a flow reads a copy of it.
if {[info exists ::env(CSS_CONSTRAINTS)]} {
    set css_constraints $::env(CSS_CONSTRAINTS)
} else {
    set css_constraints [file dirname [info script]]
}
source [file join $css_constraints css_clocks.sdc]

# A flow that repairs the shift paths with this file sets CSS_TEST_FREE to 1 and leaves both test controls free.
if {![info exists ::env(CSS_TEST_FREE)] || !$::env(CSS_TEST_FREE)} {
    # Scan is off, so every register loads its functional data.
    set_case_analysis 0 [get_ports scan_en]
    # The clock gates follow their enables and the compute reset passes its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
source [file join $css_constraints css_stream.sdc]
source [file join $css_constraints css_ahb.sdc]
source [file join $css_constraints css_test.sdc]
source [file join $css_constraints css_crossings.sdc]

# The compute reset keeps no timing to any clock and enters the reset synchronizer, so its paths get the
# crossings' bound. The zero delay gives the port an arrival for the bound to start from.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_max_delay $css_crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# A layout flow that leaves the test controls free keeps the reset's hold check, so that the shift mode, where
# the tester times the reset like a data input, gets its hold repaired.
if {![info exists ::env(CSS_TEST_FREE)] || !$::env(CSS_TEST_FREE)} {
    # The compute reset is asynchronous to both clocks, so it has no hold check.
    set_false_path -hold -from [get_ports rst_n]
}
