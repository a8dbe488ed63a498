# Holds the netlist to the SLVT share of its logic cells

source flow/settings.tcl
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$out_dir/final.v"}]
set share_limit 0.32

if {![file exists $netlist]} {
    puts "FAIL no netlist $netlist"
    exit 1
}
read_physical_views
read_views SS
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Fillers, decaps and taps carry no logic
set logic 0
set logic_slvt 0
set physical 0
set physical_slvt 0
set macros 0
set spares 0
set spares_slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        incr physical_slvt [string match *_SL $name]
    } else {
        incr logic
        incr logic_slvt [string match *_SL $name]
        if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
            incr spares
            incr spares_slvt [string match *_SL $name]
        }
    }
}
if {$logic == 0} {
    puts "FAIL $netlist: no logic cells found"
    exit 1
}

set cells [expr {$logic + $physical}]
set share [expr {double($logic_slvt) / $logic}]
set share_all [expr {double($logic_slvt + $physical_slvt) / $cells}]
set share_bare [expr {$logic > $spares ? double($logic_slvt - $spares_slvt) / ($logic - $spares) : 0}]
set verdict [expr {$share <= $share_limit && $share_bare <= $share_limit ? "PASS" : "FAIL"}]
puts [format "Netlist %s: %d standard cells, %d of them fillers, decaps and taps, and %d macros, which are not counted" \
    $netlist $cells $physical $macros]
puts [format "%s SLVT share %.1f%% (%d of %d logic cells, fillers, decaps and taps left out), limit %.0f%%" \
    $verdict [expr {100 * $share}] $logic_slvt $logic [expr {100 * $share_limit}]]
puts [format "  with fillers, decaps and taps counted: %.1f%% (%d of %d)" \
    [expr {100 * $share_all}] [expr {$logic_slvt + $physical_slvt}] $cells]
if {$spares} {
    puts [format "  without the %d spare and tie cells (%d SLVT): %.1f%% (%d of %d)" $spares $spares_slvt \
        [expr {100 * $share_bare}] [expr {$logic_slvt - $spares_slvt}] [expr {$logic - $spares}]]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
