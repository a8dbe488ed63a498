# Placed timing at the slow corner in one mode, with the worst path of each unit

source flow/settings.tcl
read_views SS
read_db $out_dir/3_3_place.odb
read_constraints
set block [ord::get_db_block]
set mode $::SIGNOFF_MODE
set report $out_dir/reports/place_$mode.rpt

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

set channel [open $report w]
puts $channel "Placed timing, mode $mode, corner SS, estimated wires"
puts $channel "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $channel "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Worst setup path ending in each unit, from the slack of every endpoint
set worst {}
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1}
foreach line [split $ends \n] {
    if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
        continue
    }
    if {![regexp {^(g_bank\\?\[[0-9]+\\?\]\.u_bank|u_[A-Za-z0-9_]+)\.} $endpoint -> unit]} {
        set unit "(ports and top)"
    }
    set unit [string map {\\ ""} $unit]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
        dict set worst $unit [list $endpoint $slack]
    }
}
if {[dict size $worst] == 0} {
    error "no endpoint found in the setup report"
}
set channel [open $report a]
puts $channel "\nWorst setup slack by unit, ps"
foreach unit [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $unit] endpoint slack
    puts $channel [format "%-22s %9.1f  %s" $unit $slack $endpoint]
}
close $channel
foreach unit [lsort -dictionary [dict keys $worst]] {
    set endpoint [lindex [dict get $worst $unit] 0]
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} [string map {\\ ""} $endpoint]]]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {$pin ne ""} {
        report_checks -path_delay max -to $pin -digits 1 >> $report
    }
}
puts "Timing report in $report"
