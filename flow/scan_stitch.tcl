# Scan chains stitched by location after a first global placement

source flow/settings.tcl
read_views SS
read_db $out_dir/2_floorplan.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $routing_layers
global_placement -density $place_density

# Clock pin of a flop traced back through clock gates and buffers to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock of [$inst getName] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            error "clock of [$inst getName] passes [[$driver getMaster] getName], which the trace does not know"
        }
        set net [$input getNet]
    }
    error "clock of [$inst getName] is deeper than 32 cells"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Flops by domain; a synchronizer's second stage rides behind its first
set domains {clk_core {} clk_reg {}}
set followers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
        set second [$block findInst [string map $sync_second_stage $name]]
        if {$second eq "NULL"} {
            error "synchronizer $name has no second stage"
        }
        dict set followers $name $second
    }
}
set riding [lmap second [dict values $followers] {$second getName}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $riding} {
        continue
    }
    dict lappend domains [clock_port $inst] $inst
}

# Orders flops in bands of rows, west to east and back, south to north
proc snake {insts band} {
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        foreach pair $sorted {
            lappend order [lindex $pair 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

# Core flops split into vertical slices of equal count, one chain each; the register clock gets the last chain
set core_flops [lmap pair [lsort -real -index 0 [lmap inst [dict get $domains clk_core] {list [lindex [centre $inst] 0] $inst}]] {lindex $pair 1}]
set chains {}
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chain_count)))}]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    dict set chains $chain [snake [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] 5.0]
}
dict set chains $reg_chain [snake [dict get $domains clk_reg] 5.0]
if {[dict size $domains] != 2} {
    error "flops on clocks other than clk_core and clk_reg: [dict keys $domains]"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitching: scan_in[i], then each flop's QN into the next flop's SI, then scan_out[i] in place of its tie cell
dict for {chain insts} $chains {
    set ordered {}
    foreach inst $insts {
        lappend ordered $inst
        if {[dict exists $followers [$inst getName]]} {
            lappend ordered [dict get $followers [$inst getName]]
        }
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    # The chain reaches its port through a gate that holds it at 0 in functional mode, as the RTL's tie did
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm Y] connect $net
    $gate setLocation {*}[[lindex $ordered end] getLocation]
    $gate setPlacementStatus PLACED
    $output connect $net

    set last [lindex $ordered end]
    if {[string match $sync_first_stage [$last getName]]} {
        error "chain $chain ends on synchronizer stage [$last getName]"
    }
    puts "Scan chain $chain: [llength $ordered] flops, from [[lindex $ordered 0] getName] to [$last getName]"
}

global_connect

write_db $out_dir/3_1_stitched.odb
write_def $out_dir/3_1_stitched.def
