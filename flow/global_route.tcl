# Global routing, and repair on the routed estimates

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
set test_controls_free 1
read_constraints
set block [ord::get_db_block]

# Stub keep-outs
# The router takes the slot memory's stubs for narrow pins, so M4 obstructions keep other wires the wide-metal
# spacing from each stub. They stand off by the plain spacing, since a stub touching an obstruction can't be
# reached, and they are placed here rather than in the floorplan so that the supply grid's via stacks beside the
# macro are not held off by them. The final stage takes them out again.
set stub_layer [[ord::get_db_tech] findLayer M4]
set keepout [expr {round($stub_keepout * [$block getDefUnits])}]
set gap [expr {round($stub_spacing * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $stubbed_macro} {
        continue
    }
    set edge [[$inst getBBox] yMin]
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set stub [$pin getBBox]
        if {[$stub yMin] >= $edge} {
            error "[$inst getName]: stubs must face south, below the macro"
        }
        set left [expr {[$stub xMin] - $keepout}]
        set right [expr {[$stub xMax] + $keepout}]
        set bottom [expr {[$stub yMin] - $keepout}]
        odb::dbObstruction_create $block $stub_layer $left $bottom $right [expr {[$stub yMin] - $gap}]
        odb::dbObstruction_create $block $stub_layer $left $bottom [expr {[$stub xMin] - $gap}] $edge
        odb::dbObstruction_create $block $stub_layer [expr {[$stub xMax] + $gap}] $bottom $right $edge
    }
}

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
