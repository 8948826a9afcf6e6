# Powell-CSS on IHP SG13G2, scan shift mode, in ns and pF

set css_shift_period 40.0
set css_clk_period $css_shift_period
set css_hclk_period $css_shift_period
set css_setup_uncertainty 0.17
set css_hold_uncertainty 0.05
set css_port_driver sg13g2_buf_4
set css_port_load 0.010
set css_stream_delay [expr {0.4 * $css_shift_period}]
set css_ahb_delay [expr {0.4 * $css_shift_period}]
set css_test_share 0.4

# The shared files lie beside this one, or in CSS_CONSTRAINTS where a flow reads a copy of it.
if {[info exists ::env(CSS_CONSTRAINTS)]} {
    set css_constraints $::env(CSS_CONSTRAINTS)
} else {
    set css_constraints [file dirname [info script]]
}
source [file join $css_constraints css_clocks.sdc]

# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# The clock gates are held open and the compute reset bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source [file join $css_constraints css_stream.sdc]
source [file join $css_constraints css_ahb.sdc]
source [file join $css_constraints css_test.sdc]
source [file join $css_constraints css_crossings.sdc]

# With test_mode high the compute reset comes straight from the tester, which times it like a data input.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$css_test_share * $css_clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
