# ECO on the routed database, then the final database, DEF and netlist

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
set test_controls_free 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "Routed: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Timing ECO on extracted wires
# The router's own repair step resizes and buffers, reroutes the touched nets and extracts again, round by round.
# Its hold buffers (named hold*) are listed like those of the earlier stages.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
if {![run_hook eco]} {
    error "no timing ECO step is loaded for this router"
}
set channel [open $out_dir/hold_buffers_eco.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl

# Written ahead of the final extraction, which drops the router's patches
# Stubs of the turned slot memory
# Each pin of the routing view is the stub, so its box in the layout is the metal to draw. The stubs are special
# wiring of the pins' nets, which the router leaves as it is.
set stub_layer [[ord::get_db_tech] findLayer M4]
set stub_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $stubbed_macro} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
            continue
        }
        set box [$pin getBBox]
        set wire [odb::dbSWire_create [$pin getNet] ROUTED]
        odb::dbSBox_create $wire $stub_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        incr stub_count
    }
}
puts "Stubs: $stub_count drawn at the pins of $stubbed_macro"
set keepouts 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
        odb::dbObstruction_destroy $obstruction
        incr keepouts
    }
}
puts "Stubs: $keepouts keep-outs taken out"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "Final: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
