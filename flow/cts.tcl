# Clock trees, macro clock hook-up, timing and hold repair

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/3_3_place.odb
set test_controls_free 1
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Macro clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, with arrivals far from the registers'. They go
# back onto the register tree once it is built.
set macro_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict lappend macro_groups [[$pin getNet] getName] [$inst getName]
    $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[hook_args cts]

# Port budgets and latencies follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock tree nets below a gate output, the gate's own first, then those of the first level of buffers
proc tree_nets {net {depth 0}} {
    set found [list $net]
    set below {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {$depth == 0} {
                    lappend found [$output getNet]
                }
                lappend below {*}[lrange [tree_nets [$output getNet] [expr {$depth + 1}]] [expr {$depth == 0 ? 1 : 0}] end]
            }
        }
    }
    concat $found $below
}

proc worst_slack_at {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Late clock arrival at SS at a pin, or an empty string if it has none
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Mean late arrival at SS of the registers that a gate's tree clocks, from up to 200 of them
proc branch_mean {tree} {
    set arrivals {}
    foreach net $tree {
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$pin isInputSignal] && [$master isSequential] && ![$master isBlock] && [llength $arrivals] < 200} {
                set arrival [late_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register found behind the gate of net [[lindex $tree 0] getName]"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Macro clock hook-up
# Each macro clock is driven by a buffer of its own beside the pin, one for the two macros of a bank, whose pins face
# each other, so that the sift loop, which runs from macro to macro, sees no skew. The buffer's input is tried on
# the gate's output and the nets of its first level of buffers, wherever they are, and on every net of the gate's
# tree that is driven within reach of it. Of the nets that clock the macros no later
# than the mean of the gate's registers, it stays on the one with the best of the worst setup slack at SS and the
# worst hold slack at FF on the macros' pins, or else on the earliest. The macros' 50 ps input hold is then met
# mostly by an early clock, where setup allows it.
set hookup_report [open $out_dir/reports/macro_clocks.rpt w]
puts $hookup_report [format "%-44s %-52s %9s %9s %9s %9s" macros "clock net" "setup ps" "hold ps" "clock ps" "mean ps"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_count 0
dict for {gate_net insts} $macro_groups {
    if {[string match *g_bank* [lindex $insts 0]]} {
        set clusters [list $insts]
    } else {
        set clusters [lmap inst $insts {list $inst}]
    }
    set tree [tree_nets [$block findNet $gate_net]]
    set top_count 1
    foreach pin [[$block findNet $gate_net] getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] in $clock_buffers} {
            incr top_count
        }
    }
    set mean [branch_mean $tree]
    foreach cluster $clusters {
        set clock_pins {}
        set x 0
        set y 0
        foreach inst $cluster {
            set pin [[$block findInst $inst] findITerm clk]
            $pin connect [$block findNet $gate_net]
            lassign [pin_centre $pin] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            lappend clock_pins [get_pins $inst/clk]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $clock_pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_clock_buffer_$buffer_count -net_name macro_clock_$buffer_count]
        set buffer [$block findInst [get_full_name $buffer]]
        incr buffer_count
        set input [$buffer findITerm A]

        set reachable {}
        foreach net $tree {
            lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            lappend reachable [list $distance $net]
        }
        set top_nets [lrange $tree 0 [expr {$top_count - 1}]]
        set reachable [lsort -real -index 0 $reachable]
        set candidates $top_nets
        foreach entry $reachable {
            if {[lindex $entry 0] <= $macro_clock_reach && [lindex $entry 1] ni $candidates} {
                lappend candidates [lindex $entry 1]
            }
        }

        set pins [get_pins -of_objects [get_cells $cluster]]
        set inputs [get_pins -of_objects [get_cells $cluster] -filter "direction == input"]
        set best {}
        set earliest {}
        foreach net $candidates {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set setup [worst_slack_at $pins slack_max]
            set hold [worst_slack_at $inputs slack_min]
            set score [expr {min($setup, $hold)}]
            set arrival [late_arrival [lindex $clock_pins 0]]
            if {$arrival <= $mean && ($best eq "" || $score > [lindex $best 0])} {
                set best [list $score $net $setup $hold $arrival]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 4]} {
                set earliest [list $score $net $setup $hold $arrival]
            }
        }
        if {$best eq ""} {
            set best $earliest
        }
        lassign $best score net setup hold arrival
        $input disconnect
        $input connect $net
        set_dont_touch [get_cells [$buffer getName]]
        puts $hookup_report [format "%-44s %-52s %9.1f %9.1f %9.1f %9.1f" [lindex $cluster 0] [$net getName] $setup $hold \
            $arrival $mean]
    }
}
close $hookup_report
estimate_parasitics -placement

# Setup repair at SS
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}[hook_args cts_setup]

# Hold repair at SS and FF
# The restricted views hold no hold buffer of the kit, so hold is mended with full-size buffers. Every new instance
# of this step is listed, for the hold-buffer share. With the test controls free the chains' shift paths are
# repaired here too.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin {*}[hook_args cts_hold]

set channel [open $out_dir/hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set supply_grid_check 1
source flow/check_supply.tcl

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
