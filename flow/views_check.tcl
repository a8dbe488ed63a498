# Read-back of the hand-off views, one kind a session (VIEW_CHECK)

source flow/settings.tcl
set check $::env(VIEW_CHECK)
set views $out_dir/views
set results $out_dir/views_check
file mkdir $results
set failures 0

proc judge {pass text} {
    global failures
    puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
    if {!$pass} {
        incr failures
    }
}

proc picoseconds {time} {
    format %.2f [sta::time_sta_ui $time]
}

# Port bits of the netlist, {name direction} each, from its module header
proc netlist_ports {file} {
    set channel [open $file]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb port]} {
            if {$msb eq ""} {
                lappend ports [list $port $direction]
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    lappend ports [list "$port\[$bit\]" $direction]
                }
            }
        }
    }
    close $channel
    if {![llength $ports]} {
        error "no ports found in the header of $file"
    }
    return $ports
}

if {$check eq "lef"} {
    read_lef -tech $lib_dir/asap7_tech_1x.lef
    read_lef -library $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$views/$design.lef holds no macro $design"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    # Die of the routed layout, from the DEF's header
    set channel [open $out_dir/final.def]
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            break
        }
    }
    close $channel
    set die_width [expr {double($x1 - $x0) / $units}]
    set die_height [expr {double($y1 - $y0) / $units}]
    judge [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
        "LEF macro $design is $width x $height um, the die $die_width x $die_height um"

    set pins [dict create]
    set layers [dict create]
    set supplies [dict create]
    foreach mterm [$master getMTerms] {
        set shapes 0
        set terminal_layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                if {$layer ni $terminal_layers} {
                    lappend terminal_layers $layer
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [string tolower [$mterm getSigType]] [$mterm getName]
            puts "LEF supply pin [$mterm getName]: $shapes shapes on [join $terminal_layers {, }]"
            continue
        }
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        foreach layer $terminal_layers {
            dict incr layers $layer
        }
    }
    judge [expr {[dict exists $supplies power] && [dict exists $supplies ground]}] \
        "LEF supply pins: [join [lmap {type pin} $supplies {format "%s %s" $type $pin}] {, }]"
    set ports [netlist_ports $views/final.v]
    set missing {}
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
            lappend missing $name
        }
    }
    judge [expr {[dict size $pins] == [llength $ports] && ![llength $missing]}] \
        "LEF signal pins [dict size $pins], netlist port bits [llength $ports], [llength $missing] without a pin of their direction"
    puts "LEF signal pins by layer: [join [lmap {layer count} $layers {list $layer $count}] {, }]"

} else {
    set corner $::env(VIEW_CORNER)
    set mode $::env(SIGNOFF_MODE)
    set name [expr {$mode eq "func" ? $design : "${design}_$mode"}]
    set figures $results/${mode}_$corner.block

    if {$check eq "block"} {
        read_views $corner
        read_verilog $views/final.v
        link_design $design
        read_spef $views/${design}_$corner.spef
        read_sdc $views/$name.sdc

        # Annotation
        # Unused macro outputs and adder carries drive no net, so they have no parasitics.
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set unannotated 0
        set loaded 0
        foreach line [split $text \n] {
            set pin [get_pins -quiet [string trim $line]]
            if {$pin eq ""} {
                continue
            }
            incr unannotated
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        judge [expr {$loaded == 0}] "SPEF $corner: $unannotated drivers without parasitics, $loaded of them with a load"

        set setup [picoseconds [sta::worst_slack_cmd max]]
        set hold [picoseconds [sta::worst_slack_cmd min]]
        puts "Block $mode at $corner with its SPEF and SDC: setup WNS $setup ps, hold WNS $hold ps"
        judge [expr {$setup >= 0 && $hold >= 0}] "block $mode at $corner meets setup and hold"

        # Port needs of the worst paths from the mode's inputs
        # A need counts from the clock pin's edge: data delay from the port plus the register's setup less its
        # clock latency, or its clock latency plus hold less the data delay, as the model's checks count them.
        set inputs [expr {$mode eq "shift" ? [get_ports {scan_in[*]}] \
            : [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]}]
        set found [dict create setup_wns $setup hold_wns $hold]
        foreach {kind delay} {setup max hold min} {
            set end [lindex [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                error "no $kind check from the $mode inputs"
            }
            set start [[$end path] start_path]
            set data [expr {[$end data_arrival_time] - [$start arrival]}]
            set clock [$end target_clk_delay]
            if {$kind eq "setup"} {
                set need [expr {$data + [$end margin] - $clock}]
            } else {
                set need [expr {$clock + [$end margin] - $data}]
            }
            set port [get_full_name [$start pin]]
            puts "Block $kind from $port to [get_full_name [$end pin]]: slack [picoseconds [$end slack]] ps,\
                need [picoseconds $need] ps at the clock pin"
            dict set found ${kind}_port $port
            dict set found ${kind}_clock [get_name [$end target_clk]]
            dict set found ${kind}_need [picoseconds $need]
        }
        set channel [open $figures w]
        puts $channel $found
        close $channel

    } elseif {$check eq "model"} {
        set model $views/${name}_$corner.lib
        read_liberty $model
        set channel [open $model]
        set header [read $channel 4000]
        close $channel
        regexp {nom_voltage : ([0-9.]+)} $header -> voltage
        regexp {nom_temperature : ([0-9.-]+)} $header -> temperature
        puts "Model $model: $voltage V, $temperature C"

        # A top with the block's ports, the block instantiated in it
        set ports [netlist_ports $views/final.v]
        set directions [dict create]
        set indices [dict create]
        foreach port $ports {
            lassign $port bit direction
            regexp {^(\w+)(?:\[(\d+)\])?$} $bit -> bus index
            dict set directions $bus $direction
            if {$index ne ""} {
                dict lappend indices $bus $index
            }
        }
        set top $results/top_${mode}_$corner.v
        set channel [open $top w]
        puts $channel "module views_top ([join [dict keys $directions] {, }]);"
        dict for {port direction} $directions {
            if {[dict exists $indices $port]} {
                set range [dict get $indices $port]
                puts $channel "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $port;"
            } else {
                puts $channel "  $direction $port;"
            }
        }
        puts $channel "  $design u_block ([join [lmap port [dict keys $directions] {format ".%s(%s)" $port $port}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $top
        link_design views_top

        set missing {}
        foreach port $ports {
            lassign $port bit direction
            set pin [get_pins -quiet u_block/$bit]
            if {$pin eq "" || [get_property $pin direction] ne $direction} {
                lappend missing $bit
            }
        }
        set pins [llength [get_pins u_block/*]]
        judge [expr {$pins == [llength $ports] && ![llength $missing]}] \
            "model pins $pins, netlist port bits [llength $ports], [llength $missing] without a pin of their direction"

        # Checks against the block's
        # The top's clock is ideal and its ports undriven, as the block's SDC view leaves its own ports, so the model's
        # check at zero slew is what the block's path needs.
        if {![file exists $figures]} {
            error "no block figures in $figures: run the block read-back of $mode at $corner first"
        }
        set channel [open $figures]
        set block [read $channel]
        close $channel
        foreach clock {clk_core clk_reg} {
            create_clock -name $clock -period 10000 [get_ports $clock]
        }
        foreach {kind delay} {setup max hold min} {
            set port [dict get $block ${kind}_port]
            set_input_delay 0 -clock [dict get $block ${kind}_clock] [get_ports $port]
            set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] 0]
            if {$end eq "" || ![$end is_check]} {
                judge 0 "model $kind check on $port: none"
                continue
            }
            # The model comes from the same timer and the same SPEF, so it must agree with the block to a picosecond
            set need [picoseconds [$end margin]]
            set block_need [dict get $block ${kind}_need]
            judge [expr {abs($need - $block_need) <= 1.0}] \
                "model $kind on $port $need ps, the block's path $block_need ps at the clock pin"
        }
    } else {
        error "VIEW_CHECK must be block, model or lef, not $check"
    }
}

if {$failures} {
    error "$failures read-back checks failed"
}
