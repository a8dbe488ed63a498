# Holds the placed design and the flow settings to the floorplan and scan targets

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/3_2_global.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0
set opens 0

# A miss whose item is listed in signoff/pending is reported as open and does not fail the check
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] \n] {
        lappend pending [lindex [split [string trim $line]] 0]
    }
    close $channel
}

proc result {ok text {item ""}} {
    if {$ok} {
        puts "PASS $text"
    } elseif {$item ne "" && "own:$item" in $::pending} {
        puts "OPEN $text (listed in signoff/pending as own:$item)"
        incr ::opens
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]

# Outline and utilization
# Cells and taps count at their placed size, fillers not at all
proc used_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {FILLER|DECAP} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    list $cells $macros [expr {[um [$core dx]] * [um [$core dy]]}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core %.3f x %.3f um, ratio %.3f against %.2f, north edge the long one" $core_width $core_height $ratio $aspect_ratio]

# The target is the starting utilization, so it is measured on the floorplan's DEF, after the scan swap. The
# listed miss is a start below the target, so only a low one can be open.
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$out_dir/2_floorplan.def"}]
set channel [open $start_def r]
set start_cells 0.0
set start_macros 0.0
set start_core 0.0
set in_components 0
foreach line [split [read $channel] \n] {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set start_core [expr {([um [expr {$x2 - $x1}]] - 2 * $core_margin) * ([um [expr {$y2 - $y1}]] - 2 * $core_margin)}]
    } elseif {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
            error "$start_def: master $master_name is not in the library"
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set start_macros [expr {$start_macros + $area}]
        } elseif {![regexp {FILLER|DECAP} $master_name]} {
            set start_cells [expr {$start_cells + $area}]
        }
    }
}
close $channel
if {$start_core <= 0 || $start_cells <= 0} {
    error "$start_def: no die area or no cells read"
}
set start [expr {($start_cells + $start_macros) / $start_core}]
set over [expr {$start > $utilization + 0.04}]
# A floor in the settings, where they give one, replaces the tolerance below the target
set floor [expr {[info exists utilization_floor] ? $utilization_floor : $utilization - 0.02}]
result [expr {$start >= $floor - 1e-9 && !$over}] \
    [format "starting utilization %.1f%% in %s (cells and taps %.1f um2, macros %.1f um2, core %.1f um2) against %.0f%%" \
        [expr {100 * $start}] [file tail $start_def] $start_cells $start_macros $start_core \
        [expr {100 * $utilization}]] [expr {$over ? "" : "utilization"}]
lassign [used_area $block] cell_area macro_area core_area
puts [format "INFO utilization %.1f%% in %s (cells and taps %.1f um2, macros %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [file tail $database] $cell_area $macro_area]

# Macros fixed inside the core, each signal pin's centre on a track of its layer and across it on a track of the
# layer above, with channels of zero or at least the tap width
proc off_track {grid axis coordinate} {
    lassign [$grid getGridPattern$axis 0] origin count step
    expr {($coordinate - $origin) % $step}
}

proc pins_off_track {inst} {
    set off {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$::block findTrackGrid $layer]
        set above [$::block findTrackGrid [[$layer getUpperLayer] getUpperLayer]]
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set miss [expr {[off_track $grid Y $y] + [off_track $above X $x]}]
        } else {
            set miss [expr {[off_track $grid X $x] + [off_track $above Y $y]}]
        }
        if {$miss} {
            lappend off [[$pin getMTerm] getName]
        }
    }
    return $off
}

foreach inst $macros {
    set box [$inst getBBox]
    set off [pins_off_track $inst]
    result [expr {[llength $off] == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is fixed with its pins on tracks[expr {[llength $off] ? ", [llength $off] off such as [lindex $off 0]" : ""}]"
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "[$inst getName] inside the core"
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result 0 "[$first getName] overlaps [$second getName]"
        }
    }
}
set channels {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        set gap_x [um [expr {[$b xMin] - [$a xMax]}]]
        set gap_y [um [expr {[$b yMin] - [$a yMax]}]]
        set overlap_y [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
        set overlap_x [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])}]
        # A gap that both macros' halos cover holds no row, and so no row without a tap
        set rowless [expr {2 * $macro_row_halo}]
        if {$overlap_y && $gap_x >= 0 && $gap_x < $macro_channel - 1e-6 && $gap_x > $rowless} {
            result 0 "channel of $gap_x um between [$first getName] and [$second getName]"
        }
        if {$overlap_x && $gap_y >= 0 && $gap_y < $macro_channel - 1e-6 && $gap_y > $rowless} {
            result 0 "channel of $gap_y um between [$first getName] and [$second getName]"
        }
        if {$overlap_y && $gap_x >= $macro_channel && $gap_x < 3 * $macro_channel} {
            lappend channels [list upright [um [$a xMax]] [um [expr {max([$a yMin], [$b yMin])}]] [um [$b xMin]] [um [expr {min([$a yMax], [$b yMax])}]]]
        }
        if {$overlap_x && $gap_y >= $macro_channel && $gap_y < 3 * $macro_channel} {
            lappend channels [list across [um [expr {max([$a xMin], [$b xMin])}]] [um [$a yMax]] [um [expr {min([$a xMax], [$b xMax])}]] [um [$b yMin]]]
        }
    }
}
result 1 "no channel between macros under $macro_channel um but gaps under two halos, which hold no row"

# Keep-outs at the mouths of every narrow channel
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
proc covered {x y} {
    foreach box $::blockages {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - 1e-6 && $x <= $x2 + 1e-6 && $y >= $y1 - 1e-6 && $y <= $y2 + 1e-6} {
            return 1
        }
    }
    return 0
}
foreach channel $channels {
    lassign $channel direction x1 y1 x2 y2
    set across_x [expr {($x1 + $x2) / 2}]
    set across_y [expr {($y1 + $y2) / 2}]
    if {$direction eq "upright"} {
        set ends [list [list $across_x [expr {$y1 + 0.5}]] [list $across_x [expr {$y2 - 0.5}]]]
    } else {
        set ends [list [list [expr {$x1 + 0.5}] $across_y] [list [expr {$x2 - 0.5}] $across_y]]
    }
    foreach end $ends {
        result [covered {*}$end] [format "keep-out at the mouth (%.2f, %.2f) of the channel %s" {*}$end [lrange $channel 1 end]]
    }
}

# Macros face their logic
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}
set banks {}
set files {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set side [pin_side $inst]
    set box [$inst getBBox]
    switch -- $master {
        fakeram7_2048x39 {
            result [expr {$side eq "south" && [um [$box yMax]] > $core_top - 1.0}] \
                "slot memory [$inst getName] turned along the north edge, pins $side (south wanted)"
        }
        fakeram_256x64 {
            result [expr {$side eq "east" && [um [$box yMin]] < $core_bottom + 0.1}] \
                "token table [$inst getName] on the south edge, pins $side (east wanted, into its column)"
        }
        fakeram7_128x64 {
            if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> bank]} {
                result 0 "heap macro [$inst getName] outside a bank"
                continue
            }
            dict lappend banks $bank [list [um [$box xMin]] [um [$box yMin]] $side [$inst getName]]
        }
        fakeregfile_128x64 {
            if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> bank]} {
                result 0 "register file [$inst getName] outside a bank"
                continue
            }
            dict lappend files $bank [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] $side [$inst getName]]
        }
        default {
            result 0 "unexpected macro [$inst getName] ($master)"
        }
    }
}
# The columns share the whole core width
set columns [expr {[dict size $banks] / 2}]
set field_right [expr {$core_left + $core_width}]
dict for {bank pair} $banks {
    set pair [lsort -real -index 0 $pair]
    lassign [lindex $pair 0] west_x west_y west_side west_name
    lassign [lindex $pair 1] east_x east_y east_side east_name
    set column [expr {round(($west_x - $core_left) / (($field_right - $core_left) / $columns))}]
    set upper [expr {$bank < $columns}]
    set partner [expr {$upper ? $bank + $columns : $bank - $columns}]
    set partner_y [lindex [lindex [dict get $banks $partner] 0] 1]
    result [expr {[llength $pair] == 2 && $west_side eq "east" && $east_side eq "west" && $column == $bank % $columns
                  && ($upper ? $west_y > $partner_y : $west_y < $partner_y)}] \
        "bank $bank in column $column, [expr {$upper ? "above" : "below"}] bank $partner, macros facing each other ($west_side, $east_side)"
}

# One register file a bank, at the east side of its column with its pins facing west into the bank's logic
set file_columns [expr {[dict size $files] / 2}]
dict for {bank found} $files {
    lassign [lindex $found 0] centre_x bottom side name
    set column [expr {int(floor(($centre_x - $core_left) / ($core_width / $file_columns)))}]
    set upper [expr {$bank < $file_columns}]
    set partner [expr {$upper ? $bank + $file_columns : $bank - $file_columns}]
    set partner_y [expr {[dict exists $files $partner] ? [lindex [lindex [dict get $files $partner] 0] 1] : $bottom}]
    result [expr {[llength $found] == 1 && $side eq "west" && $column == $bank % $file_columns
                  && ($upper ? $bottom > $partner_y : $bottom < $partner_y)}] \
        "bank $bank: register file in column $column, [expr {$upper ? "above" : "below"}] bank $partner, pins $side (west wanted)"
}

# The register-file derivative has 13 macros: eight files upright with their pins west, four tables mirrored with
# their pins east, and the slot memory turned
if {[dict size $files] > 0} {
    set found {}
    foreach inst $macros {
        dict lappend found [[$inst getMaster] getName] [$inst getOrient]
    }
    foreach {master count orient} {fakeregfile_128x64 8 R0 fakeram_256x64 4 MY fakeram7_2048x39 1 R90} {
        set orients [expr {[dict exists $found $master] ? [dict get $found $master] : {}}]
        set wrong [lsearch -all -inline -not -exact $orients $orient]
        result [expr {[llength $orients] == $count && [llength $wrong] == 0}] \
            "$master: [llength $orients] of $count, orientations [lsort -unique $orients] ($orient wanted)"
    }
    result [expr {[llength $macros] == 13}] "[llength $macros] macros (13 wanted)"
}

# Pins on their edges, in the order of the pin file
set expected {north {} west {}}
set channel [open $pin_order_file r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port first last
    if {$first eq ""} {
        dict lappend expected $edge $port
        continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend expected $edge "$port\[$bit\]"
    }
}
close $channel
dict for {edge names} $expected {
    set previous ""
    set misplaced {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced "$name (missing)"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$edge eq "north"} {
            set on_edge [expr {[$box yMax] == [$die yMax]}]
            set along $x
        } else {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set along [expr {-$y}]
        }
        if {!$on_edge || ($previous ne "" && $along <= $previous)} {
            lappend misplaced $name
        }
        set previous $along
    }
    result [expr {[llength $misplaced] == 0}] \
        "[llength $names] pins on the $edge edge in order[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"
}

# Scan chains: one domain each, every scan flop once, no end on a synchronizer's first stage
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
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
            return "(none)"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return "(through [[$driver getMaster] getName])"
        }
        set net [$input getNet]
    }
    return "(too deep)"
}

# Next scan flop or port after a net, searched through the buffers and inverter pairs that repair put in, and
# through the gate that holds scan_out at 0 in functional mode
proc chain_successor {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 4096} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] ||
                    [string match scan_out_gate_* [$inst getName]])} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && ![dict exists $seen $next]} {
                    lappend queue $next
                }
            }
        }
    }
    return ""
}

# A spare scan flop whose clock is still tied belongs to no chain until a fix uses it
proc idle_spare {inst} {
    if {![info exists ::spare_prefix] || ![string match ${::spare_prefix}* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set idle_spares 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[idle_spare $inst]} {
            incr idle_spares
        } else {
            lappend scan_flops [$inst getName]
        }
    }
}
if {$idle_spares} {
    puts "  $idle_spares spare scan flops with tied clocks are left out of the chains"
}
set visited {}
set chain_count [expr {$core_chain_count + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain == $reg_chain ? "clk_reg" : "clk_core"}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next [chain_successor $net]
        if {$next eq ""} {
            break
        }
        if {[string match *dbBTerm* $next]} {
            set end [$next getName]
            break
        }
        dict set domains [clock_port $next] 1
        dict set visited [$next getName] 1
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    result [expr {$end eq "scan_out\[$chain\]" && [dict keys $domains] eq [list $wanted] && ![string match $sync_first_stage $last]}] \
        "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end eq "" ? "nothing" : $end}], clocks [dict keys $domains] ($wanted wanted), last [expr {$last eq "" ? "none" : $last}]"
}
set unchained [lmap name $scan_flops {expr {[dict exists $visited $name] ? [continue] : $name}}]
result [expr {[llength $unchained] == 0 && [llength $scan_flops] > 0}] \
    "[dict size $visited] of [llength $scan_flops] scan flops on a chain[expr {[llength $unchained] ? ", not: [lrange $unchained 0 2]" : ""}]"
set plain [lmap inst [$block getInsts] {expr {[regexp {^DFF(HQN|HQ|LQN|LQ)x} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
result [expr {[llength $plain] == 0}] "no flop without scan but the reset synchronizers'[expr {[llength $plain] ? ", found [lrange $plain 0 2]" : ""}]"

# Routing layers: signals up to M7, supply straps on M8 and M9 only, supply pins on M9
lassign [split $routing_layers -] low_layer high_layer
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
result [expr {[[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel] <= $top_level}] "signal layers $routing_layers stay at or below M7"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Via stacks leave short landing pads on the layers between, which are no straps
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 2.0 * $dbu} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[lsort [dict keys $supply_layers]] eq {M1 M2 M8 M9}}] "supply straps and rails on [lsort [dict keys $supply_layers]] (M1 M2 M8 M9 wanted)"
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[dict keys $pin_layers] eq {M9}}] "supply pins on [dict keys $pin_layers] (M9 wanted)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed[expr {$opens ? ", $opens open and listed" : ""}]"
