# Hand-off views of the final database at one corner (VIEW_CORNER): Liberty timing model and SPEF, and at SS the
# abstract LEF and the constraints as read

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_constraints
set views $out_dir/views
file mkdir $views

# The top level drives the ports with its own cells, so the model carries no driving cell of this block's SDC
set_drive 0 [all_inputs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc -no_timestamp $views/$design.sdc
}
