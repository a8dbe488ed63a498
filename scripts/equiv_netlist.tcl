# Copy of the global placement netlist (or of EQUIV_DB's) without the scan outputs, which the RTL ties low

source flow/settings.tcl
read_views SS
read_db [expr {[info exists ::env(EQUIV_DB)] ? $::env(EQUIV_DB) : "$out_dir/3_2_global.odb"}]
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    error "expected 8 scan outputs, removed $removed"
}
write_verilog $out_dir/equiv_netlist.v
