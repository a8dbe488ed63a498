# Flow settings, by stage

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rosetown_ecr"}]
set lib_dir [expr {[info exists ::env(LIB)] ? $::env(LIB) : "build/lib"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$design"}]
set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Views
set vt_flavours {LVT RVT SLVT}
set cell_groups {INVBUF SIMPLE AO OA SEQ}
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39}

proc read_views {corner} {
    global lib_dir vt_flavours cell_groups macros
    foreach vt $vt_flavours {
        foreach group $cell_groups {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}.lib
        }
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_physical_views {} {
    global lib_dir macros
    read_lef -tech $lib_dir/asap7_tech_1x.lef
    foreach vt {L R SL} {
        read_lef -library $lib_dir/asap7sc7p5t_28_${vt}_1x.lef
    }
    foreach macro $macros {
        read_lef -library $lib_dir/$macro.lef
    }
}

proc read_constraints {{sdc constraints/rosetown_ecr.sdc}} {
    if {![info exists ::SIGNOFF_MODE]} {
        set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
    }
    read_sdc $sdc
    source $::kit_dir/setRC.tcl
}

# Floorplan
set site asap7sc7p5t
set aspect_ratio 1.6
set utilization 0.52
set core_margin 1.08
set scan_area_cell SDFHx1_ASAP7_75t_R
set macro_channel 14.0
set mouth_depth 3.0
set north_band 24.0
set macro_row_halo 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_order_file flow/pin_order.txt
set north_pin_layer M5
set west_pin_layer M4

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_pitch 10.0
set turned_macro_strap_pitch 5.4
set core_m8_width 0.12
set core_m8_pitch 5.4

# Scan
set core_chain_count 7
set reg_chain 7
set sync_first_stage {*.stage1*}
set sync_second_stage {stage1 stage2}

# Placement
set place_density 0.65
set routing_layers M2-M7
