# Synthesis of rosetown_ecr on the restricted library at the slow corner

lassign $argv lib_dir out_dir threads
set rtl_files [lrange $argv 3 end]
set_thread_count $threads

# LVT comes first, so flops and clock buffers are taken from it
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS.lib
    }
}
# The register-file derivative's views hold its heap register file in place of the 128x64 SRAM
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
    if {[file exists $lib_dir/$macro.lib]} {
        read_liberty $lib_dir/$macro.lib
    }
}

# DFFHQx4 has no scan twin; scan flops and clock gates come only from the layout and the RTL
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* DFFL* DHL* DLL*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top rosetown_ecr $rtl_files
link_design rosetown_ecr

# The clock gates are instantiated, and an always-open one would otherwise become a wire
set_dont_touch [get_cells -hierarchical u_icg]

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/rosetown_ecr.sdc

# The inner stages guide the equivalence proof and leave the netlist as it is
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
