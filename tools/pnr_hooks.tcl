# Router hooks: options and steps that only laypnr has, for the flow scripts to call by stage name

proc tool_hook_args {step} {
    switch -- $step {
        cts {
            # The tree builder spends skew on data paths unless bounded
            return [list -max_skew $::clock_max_skew]
        }
        default {
            return {}
        }
    }
}

# Timing ECO on the routed database: repair on extracted wires, reroute and extract again, round by round
proc tool_hook_eco {} {
    # Rerouted nets keep to the flow's signal layers, as the detailed route does
    lassign [split $::routing_layers -] bottom top
    repair_routed_timing -rounds 3 -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
