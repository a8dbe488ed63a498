# Pins in the neighbour's order: streams on the north edge, clocks, resets, register port and scan on the west

set pin_names {north {} west {}}
set channel [open $pin_order_file r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port first last
    if {$first eq ""} {
        dict lappend pin_names $edge $port
        continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend pin_names $edge "$port\[$bit\]"
    }
}
close $channel

# Every port has exactly one place in the file
set listed [concat {*}[dict values $pin_names]]
set ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[lsort $listed] ne [lsort $ports] || [llength [lsort -unique $listed]] != [llength $listed]} {
    error "pin order file and ports differ: [llength $listed] listed, [llength $ports] ports"
}

proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Spreads the pins of one edge evenly over the core's span, each on the nearest free track
proc place_edge {names layer_name low high fixed_coordinate along_x} {
    set tracks [track_grid $layer_name]
    set low_track [lsearch -bisect -integer $tracks [expr {int($low * $::dbu)}]]
    set high_track [lsearch -bisect -integer $tracks [expr {int($high * $::dbu)}]]
    set step [expr {double($high_track - $low_track) / [llength $names]}]
    if {$step < 2} {
        error "[llength $names] pins do not fit on $layer_name between $low and $high um"
    }
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {$low_track + int(($index + 0.5) * $step)}]]
        set along [expr {$track / double($::dbu)}]
        if {$along_x} {
            place_pin -pin_name $name -layer $layer_name -location [list $along $fixed_coordinate] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $fixed_coordinate $along] -force_to_die_boundary
        }
        incr index
    }
}

set die [$block getDieArea]
place_edge [dict get $pin_names north] $north_pin_layer $core_left $core_right [expr {[$die yMax] / double($dbu)}] 1
place_edge [lreverse [dict get $pin_names west]] $west_pin_layer $core_bottom $core_top [expr {[$die xMin] / double($dbu)}] 0
