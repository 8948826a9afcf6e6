# AHB-Lite slave and interrupt, against the fabric clock at its registers' mean arrival

set outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$outside -max $css_ahb_delay $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$outside -max $css_ahb_delay $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
