# Holds the hold-repair buffers to their share of the logic cell area

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
set list_dir [expr {[info exists ::env(HOLD_LIST_DIR)] ? $::env(HOLD_LIST_DIR) : $out_dir}]
set share_limit 0.10
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu}
}

# Logic area, fillers, decaps, taps and macros left out
set logic_area 0.0
set physical_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set physical_area [expr {$physical_area + [area $inst]}]
    } else {
        set logic_area [expr {$logic_area + [area $inst]}]
        if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
            set spare_area [expr {$spare_area + [area $inst]}]
        }
    }
}

# Hold buffer lists, the tree stage's and the global route stage's at least. Those two must name buffers; a later
# stage's list (the ECO's) may be empty when that stage added none.
set required [list $list_dir/hold_buffers.txt $list_dir/hold_buffers_route.txt]
set lists [lsort -unique [concat $required [glob -nocomplain $list_dir/hold_buffers_*.txt]]]
set listed {}
foreach path $lists {
    if {![file exists $path]} {
        result 0 "hold buffer list $path is missing"
        continue
    }
    set channel [open $path r]
    set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] {string trim $line}] ""]
    close $channel
    set present 0
    set file_area 0.0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            incr present
            set file_area [expr {$file_area + [area $inst]}]
        }
        dict set listed $name 1
    }
    result [expr {[llength $names] > 0 || $path ni $required}] [format "%s: %d listed, %d still in the database, %.2f um2" \
        [file tail $path] [llength $names] $present $file_area]
}

set hold_area 0.0
set present 0
foreach name [dict keys $listed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        incr present
        set hold_area [expr {$hold_area + [area $inst]}]
    }
}
if {$logic_area <= 0} {
    result 0 "$database: no logic cells found"
} else {
    set share [expr {$hold_area / $logic_area}]
    result [expr {$share <= $share_limit}] [format "hold buffers %.2f%% of the logic cell area (%d buffers, %.2f of %.2f um2), limit %.0f%%" \
        [expr {100 * $share}] $present $hold_area $logic_area [expr {100 * $share_limit}]]
    puts [format "  fillers, decaps and taps (%.2f um2) and macros are left out of the area" $physical_area]
    if {$spare_area > 0} {
        set share_bare [expr {$hold_area / ($logic_area - $spare_area)}]
        result [expr {$share_bare <= $share_limit}] [format "hold buffers %.2f%% of the logic cell area without the spare and tie cells (%.2f um2)" \
            [expr {100 * $share_bare}] $spare_area]
    }
}

if {$failures} {
    puts "check_hold_buffers: $failures failed"
    exit 1
}
puts "check_hold_buffers: all passed"
