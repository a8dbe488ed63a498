# Clock latency and skew by clock and clock-gate branch, with the SRAM clock pins and the port registers

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_file $out_dir/reports/clock_tree_$stage.rpt
set corners {SS FF}
set clock_names {clk_core clk_reg}
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL $text"
    puts "report_clock_tree: could not run"
    exit 1
}

if {![info exists clock_skew_limit]} {
    give_up "no clock_skew_limit in flow/settings.tcl"
}
if {![file exists $database]} {
    give_up "no database $database"
}

read_corner_views $corners
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints
set_propagated_clock [all_clocks]

# Parasitics
set spef_given [lmap corner $corners {info exists ::env(SPEF_$corner)}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {1 in $spef_given} {
    if {0 in $spef_given} {
        give_up "SPEF given for some corners only: set SPEF_SS and SPEF_FF"
    }
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_$corner)
    }
    set parasitics "SPEF [join [lmap corner $corners {set ::env(SPEF_$corner)}] {, }]"
} elseif {$routed} {
    # One model of the rules serves both corners, so the corners differ by their cells only
    set spef [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires ($kit_dir/rcx_patterns.rules, model 0)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Registers and macros
set clocks {}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        give_up "no clock $name in the constraints"
    }
    dict set clocks $name $clock
}
proc db_name {cell} {
    [sta::sta_to_db_inst $cell] getName
}

set stops {}
foreach cell [all_registers -cells] {
    dict set stops [db_name $cell] 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] ""
    }
}
set registers {}
dict for {name clock} $clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [db_name [get_property $pin instance]]
        if {[dict exists $macros $cell]} {
            dict set macros $cell [list $name $pin]
        } else {
            dict set registers $cell [list $name $pin]
        }
    }
}

# Early and late latency of the rising edge at a clock pin, or nothing where the clock does not arrive
proc clock_latency {pin clock corner} {
    set text [with_output_to_variable output [list report_arrival -scene $corner -digits 3 $pin]]
    if {![regexp "\\([get_full_name $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $output -> early late]} {
        return {}
    }
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# Nearest clock gate above a clock net, through buffers
set branch_of_net {}
set gate_masters {}
proc is_gate {inst} {
    global gate_masters
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set gate_masters $master [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    }
    dict get $gate_masters $master
}

proc branch_of {net} {
    global branch_of_net
    set name [$net getName]
    if {[dict exists $branch_of_net $name]} {
        return [dict get $branch_of_net $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set branch ungated
    } else {
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
        }]
        if {[is_gate $inst]} {
            set branch [$inst getName]
        } elseif {[llength $inputs] == 1} {
            set branch [branch_of [[lindex $inputs 0] getNet]]
        } else {
            set branch "?[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    dict set branch_of_net $name $branch
    return $branch
}

proc clock_net {pin} {
    [sta::sta_to_db_pin $pin] getNet
}

set odd_paths {}
dict for {cell entry} $registers {
    lassign $entry name pin
    set branch [branch_of [clock_net $pin]]
    if {[string index $branch 0] eq "?"} {
        dict lappend odd_paths [string range $branch 1 end] $cell
    }
    dict set registers $cell [list $name $pin $branch]
}

# Latencies by clock, branch and corner
set latency {}
set unread {}
dict for {cell entry} $registers {
    lassign $entry name pin branch
    foreach corner $corners {
        set value [clock_latency $pin [dict get $clocks $name] $corner]
        if {$value eq ""} {
            dict set unread $cell 1
            continue
        }
        dict set latency $cell $corner $value
    }
}

proc stats {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}

# Latencies by clock, branch, corner and side (0 early, 1 late), with branch * for the whole clock
set groups {}
dict for {cell corner_values} $latency {
    lassign [dict get $registers $cell] name pin branch
    dict for {corner value} $corner_values {
        foreach side {0 1} {
            dict lappend groups [list $name * $corner $side] [lindex $value $side]
            dict lappend groups [list $name $branch $corner $side] [lindex $value $side]
        }
    }
}
set summary {}
dict for {key values} $groups {
    dict set summary $key [stats $values]
}

proc mean_of {name branch corner side} {
    set key [list $name $branch $corner $side]
    if {![dict exists $::summary $key]} {
        return ""
    }
    lindex [dict get $::summary $key] 2
}

# Ports timed against a clock, and the registers next to them
proc port_clock {direction port} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1 -scene SS]
        set property startpoint_clock
    } else {
        set ends [find_timing_paths -to $port -group_path_count 1 -endpoint_path_count 1 -scene SS]
        set property endpoint_clock
    }
    foreach end $ends {
        set clock [get_property $end $property]
        if {$clock ne ""} {
            return [get_full_name $clock]
        }
    }
    return ""
}

proc registers_beside {net direction} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {$direction eq "input"} {
            set terms [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        } else {
            set driver [$net getFirstOutput]
            set terms [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach term $terms {
            set inst [$term getInst]
            set name [$inst getName]
            if {[dict exists $::registers $name]} {
                dict set found $name 1
                continue
            }
            if {[dict exists $::stops $name] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach next [$inst getITerms] {
                set wanted [expr {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$wanted && [$next getNet] ne "NULL"} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
    dict keys $found
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers {}
set untimed_ports {}
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports} {
            continue
        }
        set clock [port_clock $direction $port]
        if {$clock eq ""} {
            lappend untimed_ports $port_name
            continue
        }
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach cell [registers_beside [$bterm getNet] $direction] {
            dict lappend port_registers $cell "$port_name ($direction, $clock)"
        }
    }
}

# Summary
puts "Clock tree of $database (stage $stage), parasitics $parasitics, report $report_file"
dict for {name clock} $clocks {
    set branches [llength [lsort -unique [lmap {key value} $summary {expr {[lindex $key 0] eq $name && [lindex $key 1] ne "*" ? [lindex $key 1] : [continue]}}]]]
    foreach corner $corners {
        set key [list $name * $corner 1]
        if {![dict exists $summary $key]} {
            continue
        }
        lassign [dict get $summary $key] count low mean high skew
        lassign [dict get $summary [list $name * $corner 0]] count early_low early_mean early_high early_skew
        set worst_branch 0.0
        dict for {other value} $summary {
            if {[lindex $other 0] eq $name && [lindex $other 1] ne "*" && [lindex $other 2] eq $corner} {
                set worst_branch [expr {max($worst_branch, [lindex $value 4])}]
            }
        }
        puts [format "  %-8s %s: %d registers in %d branches, late %.1f / %.1f / %.1f ps (skew %.1f), early %.1f / %.1f / %.1f ps (skew %.1f), worst branch skew %.1f ps" \
            $name $corner $count $branches $low $mean $high $skew $early_low $early_mean $early_high $early_skew $worst_branch]
    }
}

# Checks
# A side's latencies are held to the same side's figures, so the on-chip derates do not count as skew.
set side_names {early late}
set tolerances {}
dict for {name clock} $clocks {
    set period [get_property $clock period]
    set tolerance [expr {max(0.05 * $period, 30.0)}]
    dict set tolerances $name $tolerance
    foreach corner $corners {
        if {![dict exists $summary [list $name * $corner 1]]} {
            result 0 "$name at $corner: no register latency found"
            continue
        }
        lassign [dict get $summary [list $name * $corner 0]] count early_low early_mean early_high early_skew
        lassign [dict get $summary [list $name * $corner 1]] count late_low late_mean late_high late_skew
        result [expr {max($early_skew, $late_skew) <= $clock_skew_limit}] \
            [format "%s skew at %s %.1f ps late, %.1f ps early over %d registers, limit %s ps" \
                $name $corner $late_skew $early_skew $count $clock_skew_limit]
    }
}

set port_misses {}
set port_worst {}
dict for {cell ports} $port_registers {
    lassign [dict get $registers $cell] name pin branch
    set tolerance [dict get $tolerances $name]
    foreach corner $corners {
        if {![dict exists $latency $cell $corner]} {
            continue
        }
        foreach side {0 1} {
            set offset [expr {[lindex [dict get $latency $cell $corner] $side] - [mean_of $name * $corner $side]}]
            set key [list $name $corner]
            if {![dict exists $port_worst $key] || abs($offset) > abs([dict get $port_worst $key])} {
                dict set port_worst $key $offset
            }
            if {abs($offset) > $tolerance} {
                dict lappend port_misses $cell [format "%s %s %+.1f ps" $corner [lindex $side_names $side] $offset]
            }
        }
    }
}
dict for {name clock} $clocks {
    set count [llength [lmap {cell ports} $port_registers {expr {[lindex [dict get $registers $cell] 0] eq $name ? $cell : [continue]}}]]
    set misses [lmap {cell text} $port_misses {expr {[lindex [dict get $registers $cell] 0] eq $name ? $cell : [continue]}}]
    set worst [lmap corner $corners {
        expr {[dict exists $port_worst [list $name $corner]] ? [format "%+.1f ps at %s" [dict get $port_worst [list $name $corner]] $corner] : [continue]}
    }]
    result [expr {$count > 0 && [llength $misses] == 0}] \
        [format "%s port registers: %d of %d within %.1f ps of the mean latency, worst %s" \
            $name [expr {$count - [llength $misses]}] $count [dict get $tolerances $name] [join $worst ", "]]
    foreach cell $misses {
        puts "FAIL port register $cell ([join [dict get $port_registers $cell] {, }]) off its clock's mean: [join [dict get $port_misses $cell] {, }]"
    }
}

set macro_rows {}
set macro_late {}
dict for {macro entry} $macros {
    if {$entry eq ""} {
        result 0 "macro $macro: no clock arrives at its clock pin"
        continue
    }
    lassign $entry name pin
    set branch [branch_of [clock_net $pin]]
    if {[mean_of $name $branch SS 1] eq ""} {
        result 0 "macro $macro: its branch $branch holds no register to compare with"
        continue
    }
    foreach corner $corners {
        set value [clock_latency $pin [dict get $clocks $name] $corner]
        if {$value eq ""} {
            result 0 "macro $macro: no arrival at its clock pin at $corner"
            continue
        }
        foreach side {0 1} {
            set mean [mean_of $name $branch $corner $side]
            set arrival [lindex $value $side]
            lappend macro_rows [list $macro $name $branch $corner [lindex $side_names $side] $arrival $mean]
            if {$arrival > $mean} {
                dict lappend macro_late $macro [format "%s %s %+.1f ps" $corner [lindex $side_names $side] [expr {$arrival - $mean}]]
            }
        }
    }
}
set margins [lmap row $macro_rows {expr {[lindex $row 6] - [lindex $row 5]}}]
result [expr {[dict size $macros] > 0 && [dict size $macro_late] == 0}] \
    [format "%d of %d macro clock pins arrive no later than their branch's mean, least margin %.1f ps" \
        [expr {[dict size $macros] - [dict size $macro_late]}] [dict size $macros] \
        [expr {[llength $margins] ? [tcl::mathfunc::min {*}$margins] : 0}]]
dict for {macro text} $macro_late {
    puts "FAIL macro $macro arrives after its branch's mean: [join $text {, }]"
}

result [expr {[dict size $unread] == 0}] "latency read at every register clock pin ([dict size $unread] missing)"
dict for {through cells} $odd_paths {
    result 0 "clock path of [llength $cells] registers runs through $through, which the branch walk does not follow"
}

# Report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Clock tree of $database, stage $stage"
puts $channel "Corners [join $corners {, }], func mode, propagated clocks, parasitics $parasitics"
puts $channel "Latency of the rising edge at every register clock pin, in ps, early and late with the derates of the"
puts $channel "constraints. Clock gates and macros are no registers here. Skew is the greatest less the least latency."
puts $channel "Port registers are held within [join [lmap {name value} $tolerances {format "%.1f ps (%s)" $value $name}] {, }] of their clock's mean,"
puts $channel "the whole skew to $clock_skew_limit ps, and every macro clock pin to its branch's mean."
puts $channel ""
set header [format "%-9s %-6s %-5s %6s %8s %8s %8s %8s  %s" clock corner side count min mean max skew branch]
puts $channel $header
puts $channel [string repeat - [string length $header]]
set keys [dict keys $summary]
foreach index {3 2 1 0} {
    set keys [lsort -dictionary -index $index $keys]
}
foreach key $keys {
    lassign $key name branch corner side
    lassign [dict get $summary $key] count low mean high skew
    puts $channel [format "%-9s %-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f  %s" $name $corner [lindex $side_names $side] \
        $count $low $mean $high $skew [expr {$branch eq "*" ? "(whole clock)" : $branch}]]
}
puts $channel ""
puts $channel "Macro clock pins against their branch's mean"
set header [format "%-48s %-9s %-6s %-5s %9s %9s %9s  %s" macro clock corner side arrival mean margin branch]
puts $channel $header
puts $channel [string repeat - [string length $header]]
foreach row $macro_rows {
    lassign $row macro name branch corner side arrival mean
    puts $channel [format "%-48s %-9s %-6s %-5s %9.1f %9.1f %+9.1f  %s" $macro $name $corner $side $arrival $mean [expr {$mean - $arrival}] $branch]
}
puts $channel ""
puts $channel "Port registers against their clock's mean"
set header [format "%-56s %-9s %-6s %9s %9s %9s %9s  %s" register clock corner early offset late offset ports]
puts $channel $header
puts $channel [string repeat - [string length $header]]
dict for {cell ports} $port_registers {
    lassign [dict get $registers $cell] name
    foreach corner $corners {
        if {![dict exists $latency $cell $corner]} {
            puts $channel [format "%-56s %-9s %-6s %9s" $cell $name $corner "no arrival"]
            continue
        }
        lassign [dict get $latency $cell $corner] early late
        puts $channel [format "%-56s %-9s %-6s %9.1f %+9.1f %9.1f %+9.1f  %s" $cell $name $corner \
            $early [expr {$early - [mean_of $name * $corner 0]}] $late [expr {$late - [mean_of $name * $corner 1]}] [join $ports {, }]]
    }
}
puts $channel ""
puts $channel "Ports with no path timed against a clock in func mode (constant, unused, or bounded by a maximum delay"
puts $channel "only), so with no port registers: [join $untimed_ports {, }]"
close $channel

if {$failures} {
    puts "report_clock_tree: $failures failed"
    exit 1
}
puts "report_clock_tree: all passed"
