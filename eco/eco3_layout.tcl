# Functional ECO 3, the register-port reset mend, on a routed database: the request and the acknowledge of the
# register port's handshake each leave their clock domain through an AND with their own domain's reset, inverted.
# ECO_SPARES=1 makes it in metal alone from spare cells (a NAND and an inverter for each AND); ECO_SPARES=0 adds one
# AND cell for each, placed by the legalizer in free sites beside the synchronizer that it feeds.

source flow/settings.tcl
set eco_dir $::env(ECO_OUT)
set eco_sdc $::env(ECO_SDC)
set use_spares $::env(ECO_SPARES)
read_corner_views {SS FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
set test_controls_free 1
read_constraints $eco_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $routing_layers -clock $routing_layers

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
}

proc master_of {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

# Base cell and net lookups end the run if the netlist is not as the plan reads it
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "ECO: $text"
    }
}

# The one register of the base whose name starts with a prefix, since the name's suffix follows its cell's kind
proc register {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    expect {[llength $found] == 1} "[llength $found] registers named $prefix*"
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expect {$net ne "NULL"} "[$inst getName]/$pin is not connected"
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# Every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

# Spare tie nets are kept from repair, and the database refuses edits on them until that is lifted
set released_nets {}
proc release_net {net} {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::released_nets $net
    }
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    release_net [$iterm getNet]
    release_net $net
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    puts "ECO: [$inst getName]/$pin now on [$net getName]"
}

proc connect_pins {inst connections} {
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# The nearest spare of a kind to a base cell that no part of the ECO uses yet: its inputs leave the tie cells
set used_spares {}
proc take_spare {kind anchor} {
    global spare_prefix used_spares dbu
    lassign [$anchor getLocation] x y
    set best ""
    set best_distance -1
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match ${spare_prefix}* $name] || [string match *_tie* $name] || $name in $used_spares
                || [master_of $inst] ne $kind} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    expect {$best ne ""} "no free spare $kind"
    lappend used_spares [$best getName]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            release_net [$iterm getNet]
            $iterm disconnect
        }
    }
    puts [format "ECO: %s %s for %s, %.1f um away" $kind [$best getName] [$anchor getName] \
        [expr {double($best_distance) / $dbu}]]
    return $best
}

# A new cell at an anchor cell's place; the legalizer finds it a free site later
proc add_cell {name master anchor} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    expect {$cell ne "NULL"} "no cell $master"
    set inst [odb::dbInst_create $block $cell $name]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: added $name ($master)"
    return $inst
}

# The first stage of a two-flop synchronizer takes D from an AND of the foreign signal and its own domain's reset,
# inverted (the synchronizer's synchronous reset). The foreign signal is the inverted QN of the source register.
# Returns the AND, its pin on the foreign signal, that signal's net and the net of the own reset, inverted.
proc synchronizer_input {stage source} {
    set gate [driver_of [pin_net $stage D]]
    expect {[master_of $gate] eq "AND2x2"} "[$stage getName]'s D is not an AND2 ([master_of $gate])"
    set source_low [pin_net $source QN]
    set foreign_pin ""
    foreach pin {A B} {
        set driver [driver_of [pin_net $gate $pin]]
        if {[master_of $driver] eq "INVx1" && [pin_net $driver A] eq $source_low} {
            set foreign_pin $pin
        }
    }
    expect {$foreign_pin ne ""} "[$gate getName] takes no inverted QN of [$source getName]"
    set reset_pin [expr {$foreign_pin eq "A" ? "B" : "A"}]
    return [list $gate $foreign_pin [pin_net $gate $foreign_pin] [pin_net $gate $reset_pin]]
}

set request [register {u_reg_port.xfer_req$}]
set request_stage [register {u_reg_file.u_req_sync.stage1$}]
set acknowledge [register {u_reg_file.xfer_ack$}]
set acknowledge_stage [register {u_reg_port.u_ack_sync.stage1$}]

lassign [synchronizer_input $request_stage $request] request_and request_pin request_net core_running
lassign [synchronizer_input $acknowledge_stage $acknowledge] acknowledge_and acknowledge_pin acknowledge_net port_running
puts "ECO: request [$request_net getName] into [$request_and getName]/$request_pin, core reset inverted [$core_running getName]"
puts "ECO: acknowledge [$acknowledge_net getName] into [$acknowledge_and getName]/$acknowledge_pin, register reset inverted [$port_running getName]"

# Each gate: out = signal & running, ahead of the synchronizer's own AND, which keeps the signal's other loads on
# the register itself
set new_nets {}
proc gate_signal {tag synchronizer_and pin signal running} {
    global use_spares new_nets
    set block [ord::get_db_block]
    set gated [odb::dbNet_create $block eco3_${tag}]
    lappend new_nets $gated
    if {$use_spares} {
        set gated_low [odb::dbNet_create $block eco3_${tag}_low]
        lappend new_nets $gated_low
        set nand [take_spare NAND2x1 $synchronizer_and]
        set inverter [take_spare INVx1 $synchronizer_and]
        connect_pins $nand [list A $signal B $running Y $gated_low]
        connect_pins $inverter [list A $gated_low Y $gated]
    } else {
        set and [add_cell eco3_${tag}_gate AND2x2_ASAP7_75t_R $synchronizer_and]
        connect_pins $and [list A $signal B $running Y $gated]
    }
    move_pin $synchronizer_and $pin $gated
}

gate_signal request $request_and $request_pin $request_net $port_running
gate_signal acknowledge $acknowledge_and $acknowledge_pin $acknowledge_net $core_running

foreach net [lsort -unique $released_nets] {
    $net setDoNotTouch 1
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend added $inst
    }
}

# Placement of new cells
# Fill is taken out only around the synchronizers. Base cells are locked while the legalizer places the new ones in
# free sites, and set back to placed afterwards.
if {!$use_spares} {
    global_connect
    lassign [$request_and getLocation] anchor_x anchor_y
    set margin [expr {round(8.0 * $dbu)}]
    set x0 [expr {$anchor_x - $margin}]
    set x1 [expr {$anchor_x + $margin}]
    set y0 [expr {$anchor_y - $margin}]
    set y1 [expr {$anchor_y + $margin}]
    set fill_removed 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isFiller] || [string match FILLER_* [$inst getName]]} {
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                odb::dbInst_destroy $inst
                incr fill_removed
            }
        }
    }
    puts "ECO: $fill_removed fill cells taken out"
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        lassign [$inst getLocation] x y
        puts [format "ECO: %s at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Routing of the changed nets
# Every net that gained or lost a pin is routed again from scratch; the router keeps every other wire.
set channel [open $eco_dir/eco3_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
set channel [open $eco_dir/eco3_cells.txt w]
foreach name $used_spares {
    puts $channel "$name [[[$block findInst $name] getMaster] getName] spare"
}
foreach inst $added {
    puts $channel "[$inst getName] [[$inst getMaster] getName] added"
}
close $channel
puts "ECO: [llength $used_spares] spare cells used, [llength $added] cells added, [dict size $touched] nets to route"

lassign [split $routing_layers -] bottom_layer top_layer
global_route -start_incremental
global_route -end_incremental -congestion_report_file $eco_dir/eco3_congestion.rpt
detailed_route -output_drc $eco_dir/eco3_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[hook_args detail_route]

if {!$use_spares} {
    filler_placement $filler_cells
}
check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Timing of the new paths on extracted wires, which the timer sees once their SPEF is read back. The corners share one
# extraction here, so these are a first look; sign-off times every corner on its own extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/eco3.spef
read_spef $eco_dir/eco3.spef
puts "ECO final: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
# The synchronizers' first stages, which the gates now feed
foreach stage [list $request_stage $acknowledge_stage] {
    foreach path [find_timing_paths -to [get_pins "[$stage getName]/D"] -path_delay max] {
        puts "ECO: [$stage getName]/D from [get_full_name [get_property $path startpoint]],\
            setup slack [get_property $path slack] ps"
    }
}
