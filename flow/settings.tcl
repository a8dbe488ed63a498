# Flow settings, by stage

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rosetown_ecr"}]
set lib_dir [expr {[info exists ::env(LIB)] ? $::env(LIB) : "build/lib"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$design"}]
set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Views
set vt_flavours {LVT RVT SLVT}
set cell_groups {INVBUF SIMPLE AO OA SEQ}
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39}

# The turned slot memory's pins are reached through M4 stubs: the router sees each pin as its stub, and the final
# stage draws the stubs
set stubbed_macro fakeram7_2048x39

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

# Setup is repaired at SS and hold at SS and FF. The SRAMs have a typical view only, which serves both corners.
proc read_corner_views {corners} {
    global lib_dir vt_flavours cell_groups macros
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $vt_flavours {
            foreach group $cell_groups {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}.lib
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_physical_views {} {
    global lib_dir macros
    read_lef -tech $lib_dir/asap7_tech_1x.lef
    foreach vt {L R SL} {
        read_lef -library $lib_dir/asap7sc7p5t_28_${vt}_1x.lef
    }
    foreach macro $macros {
        if {$macro eq $::stubbed_macro} {
            read_lef -library $lib_dir/${macro}_routing.lef
        } else {
            read_lef -library $lib_dir/$macro.lef
        }
    }
}

# Options that only the router's own build of a command takes come from the tool hooks, if any are loaded
proc hook_args {step} {
    if {[info procs ::tool_hook_args] eq ""} {
        return {}
    }
    ::tool_hook_args $step
}

# Runs a step of the router's own, if the hooks have one, and tells whether it ran
proc run_hook {step} {
    if {[info procs ::tool_hook_$step] eq ""} {
        return 0
    }
    ::tool_hook_$step
    return 1
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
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
set stack_cuts 4

# Scan
set core_chain_count 7
set reg_chain 7
set sync_first_stage {*.stage1*}
set sync_second_stage {stage1 stage2}
set scan_out_gate AND2x2_ASAP7_75t_R

# Placement
set place_density 0.65
set routing_layers M2-M7

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_skew_limit 100
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_reach 60
set setup_margin 10
set hold_margin 5

# Routing
set routing_adjustment 0.25
# A stub is wide M4 (over 25 nm), which the router's rules keep 72 nm from other M4
set stub_keepout 0.072
set stub_spacing 0.024
# Each threshold flavour has its own implant, so each gets fillers of its own flavour
set filler_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}
