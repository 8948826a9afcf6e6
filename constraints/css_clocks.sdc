# Clocks and the electrical environment of the block, shared by every kit and mode

create_clock -name clk -period $css_clk_period [get_ports clk]
create_clock -name hclk -period $css_hclk_period [get_ports hclk]

set_clock_uncertainty -setup $css_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $css_hold_uncertainty [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours' drivers and loads
set_driving_cell -lib_cell $css_port_driver [all_inputs]
set_load $css_port_load [all_outputs]
