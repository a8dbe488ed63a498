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
} elseif {[info exists ::test_controls_free] && $::test_controls_free} {
    # The layout flow gives the scan ports shift mode's hold budgets, so that hold repair covers them, and the
    # functional bound below for setup, since shift mode's 4 ns would not fit the functional period.
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]
    set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
    set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
} else {
    # With scan_mode at 0 each scan_out is held at 0 by its gate. The scan inputs get a zero delay from the clock's
    # mean arrival only so that every input is constrained.
    set_input_delay {*}$core_outside 0 $core_scan_inputs
    set_input_delay {*}$reg_outside 0 [get_ports {scan_in[7]}]
    # The constraint check of the flow reads this list to tell excepted endpoints from untimed ones
    set ::false_path_inputs [get_ports {scan_in[*]}]
    # False path: with scan_en at 0 every scan flop takes D, so no scan input's value reaches a flop in functional
    # mode. Sign-off's equivalence check proves it: with scan_en and scan_mode at 0, every register's next state in
    # the final netlist equals that in the synthesized netlist, which has no scan and does not read scan_in. Timed,
    # the path from each scan_in into its chain's first SI pin would bind the functional period to a budget that the
    # specification gives only in shift mode.
    set_false_path -from [get_ports {scan_in[*]}]
}
