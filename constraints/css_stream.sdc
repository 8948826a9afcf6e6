# Stream input and output, against the compute clock at its registers' mean arrival

set outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast m_axis_tready}]
set_input_delay {*}$outside -max $css_stream_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$outside -max $css_stream_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
