# Clock tree check input with a known fault: the input register of s_axis_tdata[0] clocked through a chain of
# ten added buffers

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
read_corner_views {SS FF}
read_db $database
set ::SIGNOFF_MODE func
read_constraints
set block [ord::get_db_block]

set ends [find_timing_paths -from [get_ports {s_axis_tdata[0]}] -group_path_count 1 -endpoint_path_count 1 -scene SS]
if {[llength $ends] == 0} {
    error "no timed path from s_axis_tdata\[0\]"
}
set register [sta::sta_to_db_inst [get_property [get_property [lindex $ends 0] endpoint] instance]]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
lassign [$register getLocation] x y
for {set index 0} {$index < 10} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

# The new buffers have no wires, and extraction refuses a layout with open nets, so a routed copy loses all its
# wires and the check estimates them from the placement
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
if {$unrouted} {
    puts "took the wires off $unrouted nets"
}

write_db build/own_checks/late_port_register.odb
puts "wrote build/own_checks/late_port_register.odb, [$register getName] clocked through 10 more buffers"
