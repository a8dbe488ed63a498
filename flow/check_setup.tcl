# Constraints of one mode on the global placement: every constraint matches an object, every endpoint is timed

source flow/settings.tcl
read_views SS
read_db $out_dir/3_2_global.odb
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/rosetown_ecr.sdc"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set failures 0

with_output_to_variable messages {read_constraints $sdc}
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
foreach line $unmatched {
    puts "FAIL constraint matches nothing: $line"
}
incr failures [llength $unmatched]

# Endpoints that the check lists but a path delay bounds are timed, so only those without any slack fail
with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts -nonewline $setup
set untimed {}
foreach line [split $setup \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || abs([get_property $pin slack_max]) > 1e20} {
        lappend untimed $name
    }
}
# An output without a delay is no endpoint to the check, so every output needs a slack of its own.
# Outputs that a tie cell holds have no path and are passed over.
foreach port [get_ports -quiet * -filter "direction == output"] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1} && abs([get_property $port slack_max]) > 1e20} {
        lappend untimed [get_full_name $port]
    }
}
# An endpoint that only inputs under a false path reach (false_path_inputs, set by the constraints with their
# reason) is excepted, not untimed
set excepted_inputs {}
if {[info exists ::false_path_inputs]} {
    foreach port $::false_path_inputs {
        lappend excepted_inputs [get_full_name $port]
    }
}
set left {}
foreach name $untimed {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
    set sources {}
    if {$pin ne ""} {
        foreach source [get_fanin -to $pin -startpoints_only -flat] {
            lappend sources [get_full_name $source]
        }
    }
    set excepted [expr {[llength $sources] > 0}]
    foreach source $sources {
        if {$source ni $excepted_inputs} {
            set excepted 0
        }
    }
    if {$excepted} {
        puts "excepted endpoint: $name, reached only from [join $sources {, }] under a false path"
    } else {
        lappend left $name
    }
}
set untimed $left
foreach name $untimed {
    puts "FAIL untimed endpoint or clock pin: $name"
}
incr failures [llength $untimed]

if {$failures} {
    error "constraints in mode $mode: $failures failed"
}
puts "Constraints in mode $mode: every constraint matched, every endpoint timed"
