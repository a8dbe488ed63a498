# Register port on clk_reg

set reg_outside [at_mean_arrival clk_reg]

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 2500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
