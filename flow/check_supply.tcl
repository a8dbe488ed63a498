# Supply check: every cell's supply pins on VDD or VSS, and each net's grid joined to its pins

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 2]"
}

# Globally placed cells lie off their rows, clear of the rails, so their pins are held to the grid only before
# placement and once they are legal
if {!$supply_grid_check} {
    puts "Supply: every supply pin connected, grid not checked"
    return
}

# The kit gives M8 and M9 no resistance, and the grid check refuses a layer without one
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    if {[check_power_grid -net $net] != 1} {
        error "$net grid has shapes or pins that are not joined"
    }
}
puts "Supply: every supply pin connected, VDD and VSS grids joined"
