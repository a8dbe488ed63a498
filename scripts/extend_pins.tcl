# Routing view of a macro whose M4 signal pins face an edge that runs along M4: each pin becomes the stub that the
# final stage draws, 46 nm across (the deck's minimum M4 width across a wrong-way run is 44 nm) and 120 nm deep, of
# which 96 nm lie outside the macro. The depth is an odd multiple of the 24 nm minimum, as the deck asks, and leaves
# an M4 track for a via 24 nm clear of the macro. The router then reaches each pin by a via beside the macro instead of inside
# its obstruction.

lassign $argv source target stub_out stub_across

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set output {}
set pin ""
set signal 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set signal 0
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line]} {
        set signal 1
    } elseif {$signal && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
        if {$x1 != 0.0} {
            error "$pin: pin at x = $x1, not on the macro's west edge"
        }
        set centre [expr {($y1 + $y2) / 2.0}]
        set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {-$stub_out}] [expr {$centre - $stub_across / 2.0}] \
            $x2 [expr {$centre + $stub_across / 2.0}]]
    }
    lappend output $line
}

set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
