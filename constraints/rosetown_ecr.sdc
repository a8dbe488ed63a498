# Rosetown-ECR, functional (func) or scan shift (shift) mode by SIGNOFF_MODE; times in ps, loads in fF

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

source constraints/clocks.sdc

# Test controls
# scan_en and scan_mode are tied off at the tester and by the system, so each mode holds them at one value. The
# layout flow sets test_controls_free to leave them open, so that hold repair sees the shift paths in the same pass.
if {[info exists ::test_controls_free] && $::test_controls_free} {
    puts "Test controls left free for the layout flow"
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their delays get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

source constraints/stream.sdc
source constraints/register_port.sdc
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
