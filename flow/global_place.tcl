# Global placement of the stitched design, driven by timing

source flow/settings.tcl
read_views SS
read_db $out_dir/3_1_stitched.odb
read_constraints

set_routing_layers -signal $routing_layers
global_placement -density $place_density -timing_driven
set block [ord::get_db_block]
set supply_grid_check 0
source flow/check_supply.tcl

write_db $out_dir/3_2_global.odb
write_def $out_dir/3_2_global.def
write_verilog $out_dir/3_2_global.v
