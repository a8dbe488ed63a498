# Supply check input with a known fault: one scan flop's VDD pin taken off its net

source flow/settings.tcl
read_views SS
read_db $out_dir/3_2_global.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

set supply_grid_check 0
source flow/check_supply.tcl
