# Routing view of a macro whose M4 signal pins face an edge that runs along M4: each pin becomes the stub that the
# final stage draws, 46 nm across (the deck's minimum M4 width across a wrong-way run is 44 nm) and 120 nm deep, of
# which 96 nm lie outside the macro. The depth is an odd multiple of the 24 nm minimum, as the deck asks, and leaves
# an M4 track for a via 24 nm clear of the macro. The router then reaches each pin by a via beside the macro instead of inside
# its obstruction.
#
# A stub is wide metal for the router's rules (over 25 nm), which asks 72 nm to any other M4. The router treats the
# pin as narrow, so the macro's M4 obstruction is carried out past the stubs by that spacing, and the router's own
# via inside each stub is the only M4 it draws there.

lassign $argv source target stub_out stub_across keepout

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set output {}
set pin ""
set signal 0
set obstruction 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
        set signal 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$obstruction && $layer eq "M4" && [regexp {^(\s*)RECT\s+0\S*\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent y1 x2 y2]} {
        set line [format "%sRECT %.3f %s %s %s ;" $indent [expr {-$stub_out - $keepout}] $y1 $x2 $y2]
        incr obstruction
    }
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

if {$obstruction != 2} {
    error "$source: no M4 obstruction from the west edge found to carry out past the stubs"
}

set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
