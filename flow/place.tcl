# Port buffers, electrical repair and detailed placement

source flow/settings.tcl
read_views SS
read_db $out_dir/3_2_global.odb
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

buffer_ports -inputs -outputs
# Inputs held by case analysis get no port buffer from buffer_ports, so scan_en and scan_mode get one here
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The scan_out gates drive their ports, which get a buffer each between them like every other output
for {set chain 0} {$chain <= $reg_chain} {incr chain} {
    insert_buffer -net scan_out_$chain -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_port_buffer_$chain \
        -net_name scan_out_buffered_$chain
}

# scan_en reaches every scan flop, and the repair builds its buffer tree
repair_design

detailed_placement
check_placement -verbose
set supply_grid_check 1
source flow/check_supply.tcl

write_db $out_dir/3_3_place.odb
write_def $out_dir/3_3_place.def
