# Picture of the routed design: macros, cells and the signal wires on M2 to M7

source flow/settings.tcl
read_physical_views
read_def $out_dir/final.def

# The rails, the supply straps and the via stacks would hide the rest, so M1, M8, M9 and the vias are not drawn
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 3200 {*}$options $out_dir/layout_full.png
