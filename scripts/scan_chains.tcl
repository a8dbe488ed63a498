# Scan chains of a flat netlist, traced from each scan_in to its scan_out

lassign $argv netlist table
if {$table eq ""} {
    puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST TABLE"
    exit 2
}

set channel [open $netlist r]
set text [regsub -all {/\*.*?\*/} [read $channel] ""]
close $channel

# Nets joined by assign statements share one name
set alias [dict create]
foreach {match left right} [regexp -all -inline {\massign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;} $text] {
    dict set alias $left $right
}

proc net_name {net} {
    global alias
    for {set depth 0} {[dict exists $alias $net] && $depth < 100} {incr depth} {
        set net [dict get $alias $net]
    }
    return $net
}

# Ports
set inputs {}
foreach {match range names} [regexp -all -inline {\minput\s+(\[\d+:\d+\]\s*)?([^;]+);} $text] {
    foreach name [split [string map {, " "} $names]] {
        if {$name eq ""} {
            continue
        }
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend inputs "$name\[$bit\]"
            }
        } else {
            lappend inputs $name
        }
    }
}
set inputs [lmap port $inputs {net_name $port}]

# Cells and their pins
set master [dict create]
set pins [dict create]
set loads [dict create]
set drivers [dict create]
set output_pins {Y QN Q GCLK H L CON SN}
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
        if {$net eq ""} {
            continue
        }
        set net [net_name $net]
        dict set connections $pin $net
        if {$pin in $output_pins} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
    dict set pins $name $connections
}

proc is_scan_flop {name} {
    return [regexp {^SDF[HL]x} [dict get $::master $name]]
}

# Buffers and inverters, including hold buffers, may sit on a chain's links and on clock nets. The gate that holds
# scan_out at 0 outside test mode passes its A input through while scan_mode is 1.
proc pass_through {name} {
    set cell [dict get $::master $name]
    if {[regexp {^(BUF|HB)} $cell] || [string match {*scan_out_gate_*} $name]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
        return 1
    }
    return -1
}

proc pin_net {name pin} {
    set connections [dict get $::pins $name]
    if {![dict exists $connections $pin]} {
        return ""
    }
    return [dict get $connections $pin]
}

# Where a net leads through buffers and inverters: scan inputs of flops, and scan_out ports
proc reached {net} {
    global loads scan_outputs
    set found {}
    set queue [list [list $net 0 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions cells
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[dict exists $scan_outputs $net]} {
            lappend found [list port [dict get $scan_outputs $net] $inversions $cells]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load name pin
            if {$pin eq "SI" && [is_scan_flop $name]} {
                lappend found [list flop $name $inversions $cells]
            } elseif {$pin eq "A" && [set invert [pass_through $name]] >= 0} {
                set output [pin_net $name Y]
                if {$output ne ""} {
                    lappend queue [list $output [expr {$inversions + $invert}] [expr {$cells + 1}]]
                }
            }
        }
    }
    return $found
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {net} {
    global clock_of_net drivers inputs
    set start $net
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $clock_of_net $net]} {
            set port [dict get $clock_of_net $net]
            break
        }
        lappend path $net
        if {$net in $inputs} {
            set port $net
            break
        }
        if {![dict exists $drivers $net]} {
            set port "undriven net $net"
            break
        }
        lassign [dict get $drivers $net] name pin
        if {$pin eq "GCLK"} {
            set net [pin_net $name CLK]
        } elseif {$pin eq "Y" && [pass_through $name] >= 0} {
            set net [pin_net $name A]
        } else {
            set port "[dict get $::master $name] $name"
            break
        }
    }
    if {![info exists port]} {
        set port "a path deeper than 64 cells"
    }
    foreach net $path {
        dict set clock_of_net $net $port
    }
    return $port
}

set scan_outputs [dict create]
set chain_count 0
foreach port $inputs {
    if {[regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        incr chain_count
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set scan_outputs [net_name "scan_out\[$chain\]"] $chain
}
if {$chain_count == 0} {
    puts "FAIL no scan_in ports in $netlist"
    exit 1
}

# Trace every chain
set failures 0
set placed [dict create]
set on_chain [dict create]
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [net_name "scan_in\[$chain\]"]
    set flops {}
    set inversions 0
    set link_cells 0
    set problem ""
    while {1} {
        set found [reached $net]
        set where [expr {[llength $flops] == 0 ? "scan_in\[$chain\]" : [lindex $flops end]}]
        if {[llength $found] == 0} {
            set problem "breaks after $where, whose output reaches no scan input or scan_out"
            break
        }
        if {[llength $found] > 1} {
            set problem "forks after $where into [join [lmap item $found {lrange $item 0 1}] {, }]"
            break
        }
        lassign [lindex $found 0] kind target link_inversions cells
        incr inversions $link_inversions
        incr link_cells $cells
        if {$kind eq "port"} {
            if {$target != $chain} {
                set problem "ends on scan_out\[$target\]"
            }
            break
        }
        if {[dict exists $on_chain $target]} {
            set problem "meets $target again, which is already on chain [dict get $on_chain $target]"
            break
        }
        dict set on_chain $target $chain
        lappend flops $target
        incr inversions
        set net [pin_net $target QN]
        if {$net eq ""} {
            set problem "breaks at $target, whose QN is unconnected"
            break
        }
    }

    # One clock domain a chain
    set clocks [dict create]
    foreach flop $flops {
        dict incr clocks [clock_port [pin_net $flop CLK]]
    }
    if {$problem eq "" && [dict size $clocks] != 1} {
        set problem "mixes clocks: $clocks"
    }

    set length [llength $flops]
    if {$problem ne ""} {
        puts "FAIL chain $chain $problem ($length flops traced)"
        incr failures
        lappend rows "$chain -1 -1 -"
        continue
    }
    set clock [lindex [dict keys $clocks] 0]
    set parity [expr {$inversions % 2}]
    # Optional: the place of named flops in their chain (SCAN_PLACE_OF, a list of instance names)
    if {[info exists ::env(SCAN_PLACE_OF)]} {
        foreach wanted $::env(SCAN_PLACE_OF) {
            set index [lsearch -exact $flops $wanted]
            if {$index >= 0} {
                set before [expr {$index > 0 ? [lindex $flops [expr {$index - 1}]] : "scan_in\[$chain\]"}]
                set after [expr {$index < $length - 1 ? [lindex $flops [expr {$index + 1}]] : "scan_out\[$chain\]"}]
                puts "place of $wanted: chain $chain, flop [expr {$index + 1}] of $length, after $before, before $after"
                dict set ::placed $wanted 1
            }
        }
    }
    puts [format "chain %d: %d flops, %d inversions (%s), %d buffers and inverters on links, clock %s, from %s to %s" \
        $chain $length $inversions [expr {$parity ? "odd" : "even"}] $link_cells $clock [lindex $flops 0] [lindex $flops end]]
    lappend rows "$chain $length $parity $clock"
}

# Flops outside the chains, where only the reset synchronizers may be. Spare flops (spare_*) whose clock a tie cell
# still holds belong to no chain until a fix uses them.
set outside [dict create]
set idle_spares 0
dict for {name cell} $master {
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && ![dict exists $on_chain $name]} {
        set clock_net [expr {[dict exists $pins $name CLK] ? [net_name [dict get $pins $name CLK]] : ""}]
        if {[string match spare_* $name] && [dict exists $drivers $clock_net]
                && [string match TIE* [dict get $master [lindex [dict get $drivers $clock_net] 0]]]} {
            incr idle_spares
            continue
        }
        dict lappend outside $cell $name
    }
}
if {$idle_spares} {
    puts "outside the chains: $idle_spares spare flops with tied clocks"
}
dict for {cell names} $outside {
    if {[string match DFFASRHQN* $cell]} {
        puts "outside the chains: [llength $names] $cell ([join $names {, }])"
    } else {
        puts "FAIL outside the chains: [llength $names] $cell, first [lindex $names 0]"
        incr failures
    }
}

if {[info exists ::env(SCAN_PLACE_OF)]} {
    foreach wanted $::env(SCAN_PLACE_OF) {
        if {![dict exists $placed $wanted]} {
            puts "FAIL place of $wanted: on no chain"
            incr failures
        }
    }
}

set channel [open $table w]
puts $channel [join $rows \n]
close $channel

puts "[dict size $on_chain] flops on $chain_count chains, $failures failures"
exit [expr {$failures > 0}]
