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
