# Spare check input with known faults: one spare cluster's NAND is unfixed, moved and swapped to SLVT, and one of its
# inputs is cut from the tie cell

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]

set inst [$block findInst ${spare_prefix}00_nand2x1_0]
if {$inst eq "NULL"} {
    puts "Error: no spare ${spare_prefix}00_nand2x1_0 in $database"
    exit 1
}
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 540}] $y
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
[[$inst findITerm B] getNet] setDoNotTouch 0
[$inst findITerm B] disconnect

file mkdir build/own_checks
write_db build/own_checks/moved_spare.odb
