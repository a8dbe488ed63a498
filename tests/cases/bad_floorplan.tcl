# Floorplan check input with known faults: the slot memory stood upright, so that its pins face west, a token
# table moved onto its neighbour, two north pins swapped out of order, and a square core

source flow/settings.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/3_2_global.odb"}]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

set table [$block findInst {u_inversion.g_table\[0\].u_table.u_macro}]
set neighbour [$block findInst {u_inversion.g_table\[1\].u_table.u_macro}]
lassign [$neighbour getLocation] x y
$table setPlacementStatus PLACED
$table setLocation [expr {$x - 1080}] $y
$table setPlacementStatus FIRM

set first [lindex [[$block findBTerm {m_axis_tdata[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {m_axis_tdata[31]}] getBPins] 0]
set first_box [$first getBBox]
set second_box [$second getBBox]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach box [$first getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $first $layer [expr {[$first_box xMin] + $shift}] [$first_box yMin] [expr {[$first_box xMax] + $shift}] [$first_box yMax]
}
foreach box [$second getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $second $layer [expr {[$second_box xMin] - $shift}] [$second_box yMin] [expr {[$second_box xMax] - $shift}] [$second_box yMax]
}

# A core cut to a square, which breaks the outline's ratio and raises the utilization
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dy]}] [$core yMax]]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]

write_db $out_dir/bad_floorplan.odb
write_def $out_dir/bad_floorplan.def
