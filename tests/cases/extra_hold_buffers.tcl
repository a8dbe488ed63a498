# Hold-buffer check input with a known fault: extra hold buffers, listed as a later stage's, that on their own take
# 15% of the logic cell area

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
set list_dir [expr {[info exists ::env(HOLD_LIST_DIR)] ? $::env(HOLD_LIST_DIR) : $out_dir}]
set case_dir build/own_checks/extra_hold_buffers
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc area {master} {
    expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu}
}

file mkdir $case_dir
foreach path [glob $list_dir/hold_buffers*.txt] {
    file copy -force $path $case_dir
}

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set logic_area [expr {$logic_area + [area $master]}]
    }
}

# The buffers stand in a row at the core's lower left; the check reads only their names and areas
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(ceil(0.15 * $logic_area / (0.85 * [area $master])))}]
set core [$block getCoreArea]
set channel [open $case_dir/hold_buffers_extra.txt w]
for {set index 0} {$index < $count} {incr index} {
    set name extra_hold_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    puts $channel $name
}
close $channel
write_db build/own_checks/extra_hold_buffers.odb
puts "wrote build/own_checks/extra_hold_buffers.odb with $count more buffers, listed in $case_dir/hold_buffers_extra.txt"
