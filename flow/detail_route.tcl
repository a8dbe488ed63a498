# Detailed routing and fill

source flow/settings.tcl
read_corner_views {SS FF}
read_db $out_dir/5_1_global_route.odb
set ::clock_tree_built 1
set test_controls_free 1
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $routing_layers
# No wire on M1: the cells' M1 pins are reached by vias from M2. An M1 patch that the router joined to a pin left
# a V0 narrower than the M1 around it (the deck's V0.M1.AUX.3) in the layout of 5f2d298
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[hook_args detail_route]

# Filler and decap cells close every row
filler_placement $filler_cells
check_placement -verbose
global_connect
set supply_grid_check 1
source flow/check_supply.tcl

write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
