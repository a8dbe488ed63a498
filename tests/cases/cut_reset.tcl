# Four-state reset input with a known fault: the register port's state flops lose their reset

lassign $argv netlist copy
set targets {*u_reg_port.state_q\[*}
set synchronizer {*u_reg_reset.stage2*}
set depth_limit 4

set channel [open $netlist r]
set text [read $channel]
close $channel

set master [dict create]
set pins [dict create]
set drivers [dict create]
foreach statement [split $text \;] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        continue
    }
    if {$cell in {module input output wire assign}} {
        continue
    }
    dict set master $name $cell
    set connections {}
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^\s(){}]*)\s*\)} $body] {
        dict set connections $pin $net
        if {$pin in {Y QN GCLK H L CON SN}} {
            dict set drivers $net $name
        }
    }
    dict set pins $name $connections
}

# The synchronizer's second stage holds QN high in reset and low once released, so QN is the reset itself
set released_net ""
dict for {name cell} $master {
    if {[string match $synchronizer $name] && [string match DFFASR* $cell]} {
        set released_net [dict get $pins $name QN]
    }
}
if {$released_net eq ""} {
    error "no register-port synchronizer in $netlist"
}

# Cells reading the synchronizer output give the reset nets
set reset_gates [dict create]
dict for {name connections} $pins {
    dict for {pin net} $connections {
        if {$net eq $released_net && [dict exists $connections Y]} {
            dict set reset_gates [dict get $connections Y] $name
        }
    }
}

# D cones of the state flops
set cone [dict create]
set frontier {}
dict for {name cell} $master {
    if {[string match $targets $name]} {
        lappend frontier [dict get $pins $name D]
    }
}
if {[llength $frontier] == 0} {
    error "no flops match $targets"
}
for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set next {}
    foreach net $frontier {
        if {![dict exists $drivers $net] || [dict exists $reset_gates $net]} {
            continue
        }
        set name [dict get $drivers $net]
        if {[regexp {^(SDF|DFF)} [dict get $master $name]] || [dict exists $cone $name]} {
            continue
        }
        dict set cone $name 1
        dict for {pin input} [dict get $pins $name] {
            if {$pin ni {Y CON SN}} {
                lappend next $input
            }
        }
    }
    set frontier $next
}

# Rewrites one pin of one instance in the text
proc rewire {name pin net} {
    global text master
    set cell [dict get $master $name]
    set start [string first "$cell $name " $text]
    if {$start < 0} {
        set start [string first "$cell $name\(" $text]
    }
    if {$start < 0} {
        error "no instance $name"
    }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement span]} {
        error "no pin $pin on $name"
    }
    if {[string index $net 0] eq "\\"} {
        append net " "
    }
    set statement [string replace $statement {*}$span ".$pin\($net\)"]
    set text [string replace $text $start $end $statement]
}

# The cone's reset inputs are taken from a copy of each reset gate whose synchronizer input is tied to its
# released level, so the cut keeps the gate's polarity whatever cell synthesis chose. A cell of the cone that
# also feeds other flops cuts their reset too.
set copies [dict create]
set additions ""
set rewired 0
foreach name [dict keys $cone] {
    dict for {pin net} [dict get $pins $name] {
        if {$pin in {Y CON SN}} {
            continue
        }
        if {$net eq $released_net} {
            rewire $name $pin "1'b0"
            incr rewired
        } elseif {[dict exists $reset_gates $net]} {
            if {![dict exists $copies $net]} {
                set gate [dict get $reset_gates $net]
                set index [dict size $copies]
                set connections {}
                dict for {gate_pin gate_net} [dict get $pins $gate] {
                    if {$gate_pin eq "Y"} {
                        set gate_net "cut_reset_$index"
                    } elseif {$gate_net eq $released_net} {
                        set gate_net "1'b0"
                    } elseif {[string index $gate_net 0] eq "\\"} {
                        append gate_net " "
                    }
                    lappend connections ".$gate_pin\($gate_net\)"
                }
                append additions " wire cut_reset_$index;\n"
                append additions " [dict get $master $gate] cut_reset_gate_$index ([join $connections {, }]);\n"
                dict set copies $net "cut_reset_$index"
            }
            rewire $name $pin [dict get $copies $net]
            incr rewired
        }
    }
}
if {$rewired == 0} {
    error "no reset input found in the cone of $targets"
}

set end [string last "endmodule" $text]
set text [string replace $text $end $end+8 "${additions}endmodule"]
file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "$rewired reset inputs cut in [dict size $cone] cells of the D cones of $targets,\
    [dict size $copies] reset gates copied"
