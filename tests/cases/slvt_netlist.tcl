# SLVT share check input with a known fault: every combinational cell that has an SLVT twin in the library is
# swapped to it, while flops, clock gates, fillers, decaps and taps keep their flavour

source flow/settings.tcl
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$out_dir/final.v"}]
set case_dir build/own_checks
read_physical_views

set swaps {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] && ![regexp {^(SDF|DFF|ICG|FILLER|DECAP|TAPCELL)} $base]} {
            lappend swaps "${base}_ASAP7_75t_R " "${base}_ASAP7_75t_SL " "${base}_ASAP7_75t_L " "${base}_ASAP7_75t_SL "
        }
    }
}

set channel [open $netlist r]
set text [read $channel]
close $channel
file mkdir $case_dir
set channel [open $case_dir/slvt_netlist.v w]
puts -nonewline $channel [string map $swaps $text]
close $channel
puts "wrote $case_dir/slvt_netlist.v from $netlist, [expr {[llength $swaps] / 4}] cell types swapped to SLVT"
