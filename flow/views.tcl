# Hand-off views of the final database at one corner (VIEW_CORNER) in one mode (SIGNOFF_MODE)

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set ::SIGNOFF_MODE $mode
set name [expr {$mode eq "func" ? $design : "${design}_$mode"}]
read_views $corner
read_db $out_dir/final.odb
set ::clock_tree_built 1
set views $out_dir/views
set work $out_dir/views_build
file mkdir $views $work

# Extraction
# The timer sees the extracted wires only once their SPEF is read back. Shift mode reads its own copy, so that no
# session writes a view of another.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [expr {$mode eq "func" ? "$views/${design}_$corner.spef" : "$work/${mode}_$corner.spef"}]
write_spef $spef
read_spef $spef

# Constraints without the driving cell
# The top level drives the ports with its own cells, and a driving cell would add its delay to every input arc of
# the model. set_drive can't take a driving cell off once it is read, so the constraints are read from a copy
# without that line. Reading them after extraction lets the port budgets' reference register be chosen on
# extracted clock wires, as sign-off chooses it.
set source [open constraints/rosetown_ecr.sdc]
set lines [split [read $source] \n]
close $source
set driverless $work/${mode}_$corner.sdc
set copy [open $driverless w]
puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
read_constraints $driverless

puts "Timing of the views, $mode at $corner: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

if {$corner eq "SS"} {
    write_sdc -no_timestamp $views/$name.sdc
}
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
