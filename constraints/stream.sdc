# Score input and list output streams, budgets shared with the abutting neighbour

set core_outside [at_mean_arrival clk_core]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -max 530 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
