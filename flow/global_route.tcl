# Global routing, and repair on the routed estimates

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
set test_controls_free 1
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $out_dir/reports/congestion.rpt

# Repair on global routes
# Hold buffers of this step are added to the list of the tree stage's.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}[hook_args route_setup]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin {*}[hook_args route_hold]
set channel [open $out_dir/hold_buffers_route.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

# Moved and new cells are placed legally and their nets routed again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/5_1_global_route.odb
