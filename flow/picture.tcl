# Picture of the placed design: macros, cells and the M8 straps

source flow/settings.tcl
read_physical_views
read_def $out_dir/3_3_place.def

# The rails and via stacks would hide the cells, and the M9 straps would cover them, so only the M8 straps are drawn
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 3200 {*}$options $out_dir/place_full.png
