# Timing of a routed database against the constraints read from the working folder, on its extracted wires, at one
# corner in one mode: WNS, TNS and every failing setup endpoint with its startpoint, for the path classes of the
# 1.0 GHz grade's baseline (run record "1.0 GHz baseline")
#
# Environment: BASE_DB the routed database, BASE_CORNER SS, TT or FF, SIGNOFF_MODE func or shift, BASE_REPORT the
# report's path; BASE_SPEF a SPEF to read in place of the extraction, if given; BASE_SLACK_MAX in ps lists every
# endpoint whose worst setup slack is below it (default 0, the failing ones); BASE_NAMED=1 adds the worst path of each
# of the plan's one-cycle paths to BASE_REPORT.named

source flow/settings.tcl
foreach name {BASE_DB BASE_CORNER SIGNOFF_MODE BASE_REPORT} {
    if {![info exists ::env($name)]} {
        error "baseline_timing.tcl: $name is not set"
    }
}
set corner $::env(BASE_CORNER)
read_views $corner
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

if {[info exists ::env(BASE_SPEF)] && $::env(BASE_SPEF) ne ""} {
    read_spef $::env(BASE_SPEF)
    set wires "SPEF [file tail $::env(BASE_SPEF)]"
} else {
    set_routing_layers -signal $routing_layers -clock $routing_layers
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set wires "extracted by the kit's rules"
}

# Fan-out of the net that a pin drives, or 0
proc driven_fanout {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin direction] ne "output"} {
        return 0
    }
    llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

set report [open $::env(BASE_REPORT) w]
puts $report "# corner $corner, mode $::SIGNOFF_MODE, database $::env(BASE_DB), wires $wires"
puts $report "# setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "# hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $report "# slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock\tlogic_cells\tmax_fanout\tdata_ps"

set slack_max [expr {[info exists ::env(BASE_SLACK_MAX)] ? $::env(BASE_SLACK_MAX) : 0}]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set cells 0
    set fanout 0
    set first ""
    set last ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first eq ""} {
            set first $arrival
        }
        set last $arrival
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            incr cells
            set fanout [expr {max($fanout, [driven_fanout $pin])}]
        }
    }
    puts $report [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f" $slack [get_full_name $start] \
        [get_full_name $end] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] $cells $fanout [expr {$last - $first}]]
    incr count
}
close $report
puts "Baseline: corner $corner, mode $::SIGNOFF_MODE, $count setup endpoints below $slack_max ps"

# A few worst paths of each clock in full, and the worst hold paths
set paths [open $::env(BASE_REPORT).paths w]
close $paths
foreach clock {clk_core clk_reg} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -format full_clock_expanded -digits 1 \
        >> $::env(BASE_REPORT).paths
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(BASE_REPORT).paths

# The plan's one-cycle paths (section "1.0 GHz grade" of the plan): name, then regular expressions for the whole name
# of the launching and of the capturing instances, or port: and a port's name
if {[info exists ::env(BASE_NAMED)] && $::env(BASE_NAMED)} {
    set named {
        {sift-down level step} {g_bank\[[0-9]+\]\.u_bank\.u_(even|odd)\.u_macro} {g_bank\[[0-9]+\]\.u_bank\..*}
        {queue read into the heap macro address} {g_bank\[[0-9]+\]\.u_bank\.u_queue\..*} {g_bank\[[0-9]+\]\.u_bank\.u_(even|odd)\.u_macro}
        {inversion offset pass} {u_inversion\.run_offset.*} {u_inversion\..*}
        {into the crossbar} {u_ingress\..*} {u_crossbar\..*}
        {out of the crossbar} {u_crossbar\..*} {g_bank\[[0-9]+\]\.u_bank\..*}
        {queue room to the ingress} {g_bank\[[0-9]+\]\.u_bank\.u_queue\..*} {u_ingress\.room_q.*}
        {room to the ready register} {u_ingress\.room.*} {u_ingress\.ready_q.*}
        {ready register to s_axis_tready} {u_ingress\.ready_q.*} {port:s_axis_tready}
    }
    set channel [open $::env(BASE_REPORT).named w]
    puts $channel "# path\tslack_ps\tdata_ps\tlogic_cells\tstartpoint\tendpoint"
    foreach {name from_pattern to_pattern} $named {
        set from [get_cells -quiet -regexp $from_pattern]
        if {[string match port:* $to_pattern]} {
            set to [get_ports -quiet [string range $to_pattern 5 end]]
        } else {
            set to [get_cells -quiet -regexp $to_pattern]
        }
        if {[llength $from] == 0 || [llength $to] == 0} {
            error "named path '$name' matches no start or no end"
        }
        set path_end [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "named path '$name' has no timed path"
        }
        set points [get_property $path_end points]
        set cells 0
        foreach point $points {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr cells
            }
        }
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $channel [format "%s\t%.1f\t%.1f\t%d\t%s\t%s" $name [get_property $path_end slack] $data $cells \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
}
