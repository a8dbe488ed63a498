# Scan chains: seven on clk_core, chain 7 on clk_reg

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs

    set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[7]}]
    set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[7]}]
    set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]
} else {
    # With scan_en low the chains carry no data, but the pins still reach the flops' scan inputs and the last flop
    # of each chain. They are bounded to one core period, like an asynchronous input, and get no hold check.
    set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # The chain outputs are read only in shift, so they are bounded the same way in functional mode.
    set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
