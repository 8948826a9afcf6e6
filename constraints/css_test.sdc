# Test controls and scan ports, at a share of each domain's period in every mode

set test_delay [expr {$css_test_share * $css_clk_period}]
set fabric_test_delay [expr {$css_test_share * $css_hclk_period}]

# Chains 0 to 6 shift in the compute domain
set outside [at_mean_arrival clk]
set compute_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max $test_delay $compute_test_inputs
set_input_delay {*}$outside -min 0 $compute_test_inputs
set compute_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max $test_delay $compute_test_outputs
set_output_delay {*}$outside -min 0 $compute_test_outputs

# Chain 7 shifts in the fabric domain
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max $fabric_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $fabric_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# A layout flow that leaves the test controls free times them into both domains. They are tester levels
# that settle before either clock starts, so each domain's flops are timed against their own clock only.
if {[info exists ::env(CSS_TEST_FREE)] && $::env(CSS_TEST_FREE)} {
    set outside [at_mean_arrival hclk]
    set_input_delay {*}$outside -max $fabric_test_delay -add_delay [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports {test_mode scan_en}]
    # A control launched against the compute clock is not captured by fabric flops, and the reverse.
    set_false_path -from [get_clocks clk] -through [get_ports {test_mode scan_en}] -to [get_clocks hclk]
    # The same for a control launched against the fabric clock and captured by compute flops.
    set_false_path -from [get_clocks hclk] -through [get_ports {test_mode scan_en}] -to [get_clocks clk]
    # Sign-off holds both controls constant in every mode, so no path from them has a setup check there. They
    # stay free here for the hold repair of the shift paths alone, and the setup repair would otherwise spend
    # itself on a path from test_mode through the reset bypass to an engine's gate enable.
    set_false_path -setup -from [get_ports {test_mode scan_en}]
}
