# Scan shift input with a known fault on chain 3, written as a copy of the netlist

lassign $argv fault netlist copy
set chain 3
set position 1000

set channel [open $netlist r]
set text [read $channel]
close $channel

# Scan inputs, buffer and inverter inputs by net, and each cell's output net
set loads [dict create]
set output [dict create]
set master [dict create]
foreach statement [split $text \;] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        continue
    }
    if {![regexp {^(SDFH|BUF|INV|HB)} $cell]} {
        continue
    }
    dict set master $name $cell
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^\s(){}]*)\s*\)} $body] {
        if {($pin eq "SI" && [string match SDFH* $cell]) || ($pin eq "A" && ![string match SDFH* $cell])} {
            dict lappend loads $net [list $name $pin]
        }
        if {$pin in {QN Y}} {
            dict set output $name $net
        }
    }
}

# Walk the chain, whose links may pass buffers and inverters
proc next_flop {net} {
    global loads output
    set queue [list $net]
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load name pin
            if {$pin eq "SI"} {
                lappend found [list $name $net]
            } elseif {[dict exists $output $name]} {
                lappend queue [dict get $output $name]
            }
        }
    }
    if {[llength $found] != 1} {
        error "chain link from $net reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

set net "scan_in\[$chain\]"
set flops {}
set links {}
while {[llength $flops] < $position} {
    lassign [next_flop $net] name link
    lappend flops $name
    lappend links $link
    set net [dict get $output $name]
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

# relink moves the 1,000th flop's SI onto the link into the 999th, which then drops out of the chain.
# scan_enable ties the 1,000th flop's SE low, which the trace does not see, so only the simulation can fail it.
set target [lindex $flops end]
switch -- $fault {
    relink {
        set skipped [lindex $flops end-1]
        set from [lindex $links end-1]
        rewire $target SI $from
        puts "chain $chain: SI of $target moved to the link into $skipped, which drops out of the chain"
    }
    scan_enable {
        rewire $target SE "1'b0"
        puts "chain $chain: SE of $target tied low"
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
