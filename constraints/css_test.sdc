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
