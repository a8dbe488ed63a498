# Functional ECO 2 in metal alone on the routed database of the grade with spare cells

source flow/settings.tcl
set eco_dir $::env(ECO_OUT)
set eco_sdc $::env(ECO_SDC)
read_corner_views {SS FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
set test_controls_free 1
read_constraints $eco_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $routing_layers -clock $routing_layers

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name not found in the start database"
    }
    return $net
}

# The net on a pin of a base cell, so that the edits do not depend on net names
proc pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: cell $inst_name not found in the start database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $inst_name/$pin is not connected"
    }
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

proc master_of {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

# Base cell and net lookups end the run if the netlist is not as the plan reads it
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "ECO: $text"
    }
}

# Every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

# The spare tie nets are kept from repair, and the database refuses edits on them until that is lifted
proc release_net {net} {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::released_nets $net
    }
}
set released_nets {}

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

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# The nearest spare of a kind to a base cell that no fix uses yet: its inputs leave the tie cells, and its output
# stays open until connected
set used_spares {}
proc take_spare {kind anchor} {
    global spare_prefix used_spares
    set block [ord::get_db_block]
    lassign [[$block findInst $anchor] getLocation] x y
    set best ""
    set best_distance -1
    foreach inst [$block getInsts] {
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
    puts [format "ECO: %s %s for %s, %.1f um away" $kind [$best getName] $anchor [expr {double($best_distance) / $::dbu}]]
    return $best
}

proc connect_pins {inst connections} {
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Ingress nets of the base
set ready_flop {u_ingress.ready_q$_DFF_P_}
set ready_low [pin_net $ready_flop QN]
set overlong_low [pin_net {u_ingress.err_overlong$_DFF_P_} QN]
set core_clock [pin_net $ready_flop CLK]
set scan_enable [pin_net $ready_flop SE]

# The stream pins behind their input buffers
proc port_buffer_out {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    expect {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} "$port has no single input buffer"
    [[lindex $loads 0] findITerm Y] getNet
}
set valid [port_buffer_out s_axis_tvalid]
set last [port_buffer_out s_axis_tlast]

# ready_q's QN feeds the tready gate (a NOR with the core reset), an inverter for the handshake and the next flop's
# scan input
set ready_gate ""
set ready_inverter ""
set chain_next ""
foreach iterm [$ready_low getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        set chain_next $inst
    } elseif {[master_of $inst] eq "NOR2x1"} {
        set ready_gate $inst
        set ready_gate_pin $pin
    } elseif {[master_of $inst] eq "INVx1"} {
        set ready_inverter $inst
    }
}
expect {$ready_gate ne "" && $ready_inverter ne "" && $chain_next ne ""} "ready_q's loads are not a NOR, an inverter and a scan input"
set core_reset [pin_net [$ready_gate getName] [expr {$ready_gate_pin eq "A" ? "B" : "A"}]]
set ready_high [[$ready_inverter findITerm Y] getNet]
puts "ECO: ready [$ready_low getName] (tready gate [$ready_gate getName], inverter [$ready_inverter getName], chain next [$chain_next getName]), core reset [$core_reset getName]"
puts "ECO: valid [$valid getName], last [$last getName], overlong [$overlong_low getName], clock [$core_clock getName], scan enable [$scan_enable getName]"

# Drop flop: a spare scan flop whose QN is the drop, so its D takes the next state's complement
#   clear_low = ~(tvalid & tlast), keep_low = ~(drop & ~(tvalid & tlast & ready_q)),
#   next = ~core_reset & (err_overlong | drop & ~clear), D = ~next
set drop_flop [take_spare SDFHx1 $ready_flop]
set clear_gate [take_spare NAND2x1 [$ready_inverter getName]]
set keep_gate [take_spare OAI21x1 $ready_flop]
set next_gate [take_spare AOI21x1 $ready_flop]
set next_inverter [take_spare INVx1 $ready_flop]
set handshake_gate [take_spare NOR2x1 [$ready_inverter getName]]

set drop [new_net eco2_drop]
set clear_low [new_net eco2_clear_low]
set keep_low [new_net eco2_keep_low]
set drop_next [new_net eco2_drop_next]
set drop_next_low [new_net eco2_drop_next_low]
set ready_kept [new_net eco2_ready_kept]

connect_pins $clear_gate [list A $valid B $last Y $clear_low]
connect_pins $keep_gate [list A1 $clear_low A2 $ready_low B $drop Y $keep_low]
connect_pins $next_gate [list A1 $overlong_low A2 $keep_low B $core_reset Y $drop_next]
connect_pins $next_inverter [list A $drop_next Y $drop_next_low]

# The flop joins the chain after ready_q, on ready_q's clock leaf and scan enable
connect_pins $drop_flop [list CLK $core_clock D $drop_next_low SE $scan_enable SI $ready_low QN $drop]
move_pin $chain_next SI $drop

# The handshake takes ready_q & ~drop; the tready gate and the clear term keep ready_q itself
connect_pins $handshake_gate [list A $ready_low B $drop Y $ready_kept]
foreach iterm [$ready_high getITerms] {
    if {[$iterm isInputSignal]} {
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $ready_kept
    }
}
puts "ECO: [$ready_inverter getName] drives nothing now"

# ID version 2: read data bit 0 loses the ID term and bit 1 gains it
# Bit 0's read value is a NAND of four terms, one of them ~(word == ID); bit 1's has an OR term built as a NAND.
proc read_value {bit} {
    set mux [driver_of [pin_net "u_reg_file.xfer_rdata\[$bit\]\$_DFFE_PP_" D]]
    expect {[master_of $mux] eq "AO32x1"} "xfer_rdata\[$bit\] has no AO32 hold mux"
    driver_of [[$mux findITerm A1] getNet]
}
set bit0_inverter [read_value 0]
expect {[master_of $bit0_inverter] eq "INVx1"} "read data bit 0 is not an inverter"
set bit0_terms [driver_of [[$bit0_inverter findITerm A] getNet]]
expect {[master_of $bit0_terms] eq "AND4x1"} "read data bit 0 is not a NAND of four terms"
set id_low ""
foreach pin {A B C D} {
    set gate [driver_of [[$bit0_terms findITerm $pin] getNet]]
    if {[master_of $gate] ne "NAND2x1"} {
        continue
    }
    set words {}
    foreach input {A B} {
        set word_gate [driver_of [[$gate findITerm $input] getNet]]
        foreach word_pin [$word_gate getITerms] {
            if {[$word_pin isInputSignal]} {
                set source [driver_of [$word_pin getNet]]
                if {[regexp {word_q\\\[(\d)\\\]} [$source getName] -> index]} {
                    lappend words $index
                }
            }
        }
    }
    if {[lsort $words] eq {0 1 2 3 4 5}} {
        set id_low [[$bit0_terms findITerm $pin] getNet]
        set id_pin $pin
    }
}
expect {$id_low ne ""} "no ~(word == ID) term in read data bit 0"
set bit1_value [read_value 1]
expect {[master_of $bit1_value] eq "AO331x1"} "read data bit 1 is not an AO331"
set bit1_or [driver_of [[$bit1_value findITerm C] getNet]]
expect {[master_of $bit1_or] eq "NAND2x1"} "read data bit 1's OR term is not a NAND"
set bit1_term [[$bit1_or findITerm B] getNet]
puts "ECO: ID term [$id_low getName] on [$bit0_terms getName]/$id_pin, bit 1 OR gate [$bit1_or getName] B on [$bit1_term getName]"

set id_gate [take_spare NAND2x1 [$bit1_or getName]]
set id_inverter [take_spare INVx1 [$bit1_or getName]]
set id_tie [$block findNet [regsub {_nand2x1_\d+$} [$id_gate getName] _tie_high]]
expect {$id_tie ne "NULL"} "no tie-high net beside [$id_gate getName]"
set bit1_kept_low [new_net eco2_id_bit1_low]
set bit1_kept [new_net eco2_id_bit1]
connect_pins $id_gate [list A $bit1_term B $id_low Y $bit1_kept_low]
connect_pins $id_inverter [list A $bit1_kept_low Y $bit1_kept]
move_pin $bit1_or B $bit1_kept
move_pin $bit0_terms $id_pin $id_tie

foreach net [lsort -unique $released_nets] {
    $net setDoNotTouch 1
}

# Routing of the changed nets
# Every net that gained or lost a pin is routed again from scratch. No cell moves, and fill stays in place.
set channel [open $eco_dir/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
set channel [open $eco_dir/eco2_cells.txt w]
foreach name $used_spares {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
close $channel
puts "ECO: [llength $used_spares] spare cells used, [dict size $touched] nets to route"

lassign [split $routing_layers -] bottom_layer top_layer
global_route -start_incremental
global_route -end_incremental -congestion_report_file $eco_dir/eco2_congestion.rpt
detailed_route -output_drc $eco_dir/eco2_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[hook_args detail_route]

check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "ECO final: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
