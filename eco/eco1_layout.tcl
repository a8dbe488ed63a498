# Functional ECO 1 on the routed database of release 1.0

source flow/settings.tcl
set eco_dir $::env(ECO_OUT)
set eco_sdc $::env(ECO_SDC)
read_corner_views {SS FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
set test_controls_free 1
read_constraints $eco_sdc
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name not found in the start database"
    }
    return $net
}

# The net on a pin of a released cell, so that the edits do not depend on net names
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

# A new cell beside an anchor cell; the legalizer finds it a free site later
proc add_cell {name master anchor connections} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set location [[$block findInst $anchor] getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        if {[$block findNet $net] eq "NULL"} {
            odb::dbNet_create $block $net
        }
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    puts "ECO: added $name ($master)"
    return $inst
}

proc move_pin {inst_name pin net_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [net_of $net_name]
    puts "ECO: $inst_name/$pin now on $net_name"
}

# Nets of the start database
set clock [[pin_net {u_reg_port.ack_pulse_q$_DFF_P_} CLK] getName]
set tie_high [[pin_net {u_core_reset.stage1_n$_DFF_PN0_} SETN] getName]
set core_reset_pin [[pin_net {u_core_reset.stage1_n$_DFF_PN0_} RESETN] getName]
set core_select ""
foreach iterm [[pin_net {u_core_reset.stage2_n$_DFF_PN0_} QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "B2"} {
        set core_select [[$iterm getInst] getName]
    }
}
set scan_mode_low [[pin_net $core_select A1] getName]
set core_reset_low [[pin_net $core_select A2] getName]
set scan_mode_high [[pin_net $core_select B1] getName]
set ack_pulse_low [[pin_net {u_reg_port.ack_pulse_q$_DFF_P_} QN] getName]
set armed_low [[pin_net {u_reg_port.armed_q$_DFFE_PP_} QN] getName]
set ack_sync_low [[pin_net {u_reg_port.u_ack_sync.stage2$_DFF_P_} QN] getName]

# The released acknowledge gate: the NOR of ack_pulse_q's QN and the register-port reset, ahead of the output buffer
set ack_gate ""
foreach iterm [[net_of $ack_pulse_low] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "NOR2x1_ASAP7_75t_R"} {
        set ack_gate [$inst getName]
    }
}
set port_reset [[pin_net $ack_gate B] getName]
set ack_out [[pin_net $ack_gate Y] getName]

# The synchronized acknowledge, ahead of the AND that forms done
set ack_sync ""
set done_gate ""
foreach iterm [[net_of $ack_sync_low] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
        set ack_sync [[$inst findITerm Y] getNet]
    }
}
foreach iterm [$ack_sync getITerms] {
    if {[$iterm isInputSignal]} {
        set done_gate [[$iterm getInst] getName]
        set done_pin [[$iterm getMTerm] getName]
    }
}

# xfer_req's next state, which clears it on the synchronizer's QN in the request state
foreach iterm [[pin_net {u_reg_port.xfer_req$_DFFE_PP_} D] getITerms] {
    if {[$iterm isOutputSignal]} {
        set request_gate [[$iterm getInst] getName]
    }
}
foreach iterm [[net_of $ack_sync_low] getITerms] {
    if {[[$iterm getInst] getName] eq $request_gate} {
        set request_pin [[$iterm getMTerm] getName]
    }
}

# The armed_q hold term: the AO32 whose A3 takes armed_q's QN
set armed_gate ""
foreach iterm [[net_of $armed_low] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "AO32x1_ASAP7_75t_R" && [[$iterm getMTerm] getName] eq "A3"} {
        set armed_gate [$inst getName]
    }
}
foreach name {clock tie_high core_reset_pin core_select scan_mode_low core_reset_low scan_mode_high ack_pulse_low armed_low
        ack_gate port_reset ack_out done_gate request_gate armed_gate} {
    puts "ECO: $name = [set $name]"
}
if {$ack_gate eq "" || $done_gate eq "" || $armed_gate eq "" || $core_select eq "" || ![info exists request_pin]} {
    error "ECO: a released cell of the change was not found"
}
puts "ECO: done gate pin $done_pin, synchronized acknowledge [$ack_sync getName]"

# Core reset synchronizer in clk_reg
add_cell {u_core_reset_reg.stage1_n$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R {u_reg_reset.stage1_n$_DFF_PN0_} \
    [list CLK $clock D $tie_high RESETN $core_reset_pin SETN $tie_high QN eco1_core_stage1]
add_cell eco1_core_stage_inv INVx1_ASAP7_75t_R {u_reg_reset.stage1_n$_DFF_PN0_} \
    [list A eco1_core_stage1 Y eco1_core_stage2_d]
add_cell {u_core_reset_reg.stage2_n$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R {u_reg_reset.stage2_n$_DFF_PN0_} \
    [list CLK $clock D eco1_core_stage2_d RESETN $core_reset_pin SETN $tie_high QN eco1_core_stage2]
add_cell eco1_core_select OA222x2_ASAP7_75t_R {u_reg_reset.stage2_n$_DFF_PN0_} \
    [list A1 $scan_mode_low A2 $core_reset_low B1 $scan_mode_high B2 eco1_core_stage2 C1 $core_reset_low \
        C2 eco1_core_stage2 Y eco1_rst_core_reg]

# The port's sample of the core reset, and the acknowledge of the cycle before
# Both are scan flops appended to the end of the clk_reg chain, ahead of its scan_out gate.
set chain_gate scan_out_gate_$reg_chain
set chain_end [[pin_net $chain_gate A] getName]
set chain_enable ""
foreach iterm [[net_of $chain_end] getITerms] {
    if {[$iterm isOutputSignal]} {
        set chain_enable [[pin_net [[$iterm getInst] getName] SE] getName]
    }
}
puts "ECO: chain $reg_chain ends on $chain_end, scan enable $chain_enable"
add_cell {u_reg_port.core_seen_q$_DFF_P_} SDFHx1_ASAP7_75t_R {u_reg_port.u_ack_sync.stage2$_DFF_P_} \
    [list CLK $clock D eco1_rst_core_reg SE $chain_enable SI $chain_end QN eco1_core_seen_low]
add_cell eco1_ack_pulse_inv INVx1_ASAP7_75t_R {u_reg_port.ack_pulse_q$_DFF_P_} \
    [list A $ack_pulse_low Y eco1_ack_pulse]
add_cell {u_reg_port.ack_prev_q$_DFF_P_} SDFHx1_ASAP7_75t_R {u_reg_port.ack_pulse_q$_DFF_P_} \
    [list CLK $clock D eco1_ack_pulse SE $chain_enable SI eco1_core_seen_low QN eco1_ack_prev_low]
move_pin $chain_gate A eco1_ack_prev_low

# done waits while the core reset is seen. xfer_req's own term reads the synchronizer's QN, so it gets the
# inverted copy.
add_cell eco1_ack_hold AND2x2_ASAP7_75t_R $done_gate \
    [list A [$ack_sync getName] B eco1_core_seen_low Y eco1_ack_taken]
move_pin $done_gate $done_pin eco1_ack_taken
add_cell eco1_ack_hold_low NAND2x1_ASAP7_75t_R $request_gate \
    [list A [$ack_sync getName] B eco1_core_seen_low Y eco1_ack_taken_low]
move_pin $request_gate $request_pin eco1_ack_taken_low

# Withdrawal re-arms the port
add_cell eco1_withdraw AO21x1_ASAP7_75t_R $armed_gate \
    [list A1 $ack_pulse_low A2 eco1_ack_prev_low B eco1_core_seen_low Y eco1_keep_armed]
add_cell eco1_rearm AND2x2_ASAP7_75t_R $armed_gate \
    [list A $armed_low B eco1_keep_armed Y eco1_armed_hold]
move_pin $armed_gate A3 eco1_armed_hold

# reg_ack falls with either reset
add_cell eco1_reg_ack NOR3x1_ASAP7_75t_R $ack_gate \
    [list A $ack_pulse_low B $port_reset C eco1_rst_core_reg]
set ack_gate_inst [$block findInst $ack_gate]
[$ack_gate_inst findITerm Y] disconnect
odb::dbInst_destroy $ack_gate_inst
[[$block findInst eco1_reg_ack] findITerm Y] connect [net_of $ack_out]
puts "ECO: removed $ack_gate"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
global_connect

# Placement
# Fill is taken out only around the new cells. Released cells are locked while the legalizer places the new ones
# in free sites, and set back to placed afterwards.
set window [list 2.0 93.0 14.0 101.0]
set dbu [$block getDefUnits]
lassign [lmap value $window {expr {round($value * $dbu)}}] x0 y0 x1 y1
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
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    set location [$inst getLocation]
    puts "ECO: [$inst getName] at [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]"
}

# Routing of the touched nets
# Every net that gained or lost a pin is routed again from scratch; the router keeps every other wire.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [list $ack_sync_low [$ack_sync getName] $armed_low $ack_out $port_reset $chain_end] {
    dict set touched $name [net_of $name]
}
set channel [open $eco_dir/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
puts "ECO: [dict size $touched] nets to route"

lassign [split $routing_layers -] bottom_layer top_layer
global_route -start_incremental
global_route -end_incremental -congestion_report_file $eco_dir/eco1_congestion.rpt
detailed_route -output_drc $eco_dir/eco1_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[hook_args detail_route]

filler_placement $filler_cells
check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl
write_db $eco_dir/eco1_route.odb

# Timing repair of the new paths on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "ECO routed: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
# Released cells keep their sizes, so the repair can only buffer
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {![run_hook eco]} {
    error "no timing ECO step is loaded for this router"
}
set channel [open $eco_dir/eco1_repair_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
check_placement -verbose
global_connect
source flow/check_supply.tcl

set channel [open $eco_dir/eco1_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![[$inst getMaster] isFiller] && ![string match FILLER_* [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "ECO final: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
