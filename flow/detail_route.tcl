# Detailed routing and fill

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/5_1_global_route.odb
set ::clock_tree_built 1
set test_controls_free 1
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $routing_layers
detailed_route -output_drc $out_dir/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    {*}[hook_args detail_route]

# Filler and decap cells close every row
filler_placement $filler_cells
check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl

write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
