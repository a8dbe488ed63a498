# Holds the spare cells to the plan's clusters, ties and reach, and counts the design with and without them

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/final.odb"}]
set failures 0
proc result {pass text} {
    global failures
    if {$pass} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

if {![info exists spare_prefix]} {
    puts "FAIL the flow settings give no spare cells"
    exit 1
}
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# The plan's cluster, tie cells included
set wanted [dict create tielox1 1 tiehix1 1]
foreach {kind count} $spare_cluster {
    dict incr wanted [string tolower $kind] $count
}

# Spare cells by cluster, and the design's own cells
set clusters [dict create]
set logic_cells 0
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $inst]}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set physical_area [expr {$physical_area + [area $inst]}]
        continue
    }
    if {[regexp "^(${spare_prefix}\\d+)_" $name -> tag]} {
        dict lappend clusters $tag $inst
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + [area $inst]}]
}

# Each cluster: the plan's kinds and counts, fixed, no SLVT, and every spare that no fix uses tied and kept
set spare_cells 0
set spare_area 0.0
set used {}
set cluster_corners {}
dict for {tag instances} $clusters {
    set kinds [dict create]
    set problems {}
    set left {}
    set bottom {}
    foreach inst $instances {
        set master [$inst getMaster]
        regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour
        dict incr kinds [string tolower $kind]
        incr spare_cells
        set spare_area [expr {$spare_area + [area $inst]}]
        lassign [$inst getLocation] x y
        set left [expr {$left eq "" ? $x : min($left, $x)}]
        set bottom [expr {$bottom eq "" ? $y : min($bottom, $y)}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "[$inst getName] not fixed"
        }
        if {$flavour eq "SL"} {
            lappend problems "[$inst getName] is SLVT"
        }
        if {[string match TIE* $kind]} {
            continue
        }
        set tied 1
        set open 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                    lappend problems "[$inst getName]/[$mterm getName] unconnected"
                    continue
                }
                set driven_by_tie 0
                foreach other [$net getITerms] {
                    if {[string match ${tag}_tie* [[$other getInst] getName]]} {
                        set driven_by_tie 1
                    }
                }
                set tied [expr {$tied && $driven_by_tie}]
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set open 0
            }
        }
        if {$tied && $open} {
            if {![$master isSequential] && ![$inst isDoNotTouch]} {
                lappend problems "[$inst getName] not kept from repair"
            }
        } else {
            lappend used [$inst getName]
        }
    }
    foreach kind [lsort -unique [concat [dict keys $wanted] [dict keys $kinds]]] {
        set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        set planned [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
        if {$have != $planned} {
            lappend problems "$have $kind for $planned"
        }
    }
    dict set cluster_corners $tag [list $left $bottom]
    result [expr {[llength $problems] == 0}] [format "%s: %d cells at (%.3f, %.3f)%s" $tag [llength $instances] \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]]
}
result [expr {[dict size $clusters] > 0}] "[dict size $clusters] spare clusters, [llength $used] spare cells in use"
foreach name $used {
    puts "  in use: $name"
}

# Reach: the farthest register from its nearest cluster
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest -1
    foreach corner [dict values $cluster_corners] {
        set distance [expr {abs([lindex $corner 0] - $x) + abs([lindex $corner 1] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
result [expr {$worst <= $spare_reach * $dbu && [dict size $cluster_corners] > 0}] \
    [format "farthest register %.1f um from a spare cluster (%s), reach %.1f um" [expr {double($worst) / $dbu}] \
    $worst_name $spare_reach]

# Counts and utilization, with and without the spares
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set share [expr {$logic_cells > 0 ? 100.0 * $spare_cells / $logic_cells : 0}]
puts [format "Cells: %d without spare cells, %d with them (%d spare and tie cells, %.2f%% of the cells without)" \
    $logic_cells [expr {$logic_cells + $spare_cells}] $spare_cells $share]
puts [format "Utilization of the core (%.1f um2), logic and macros: %.2f%% without spare cells, %.2f%% with them (spare area %.2f um2)" \
    $core_area [expr {100.0 * ($logic_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($logic_area + $spare_area + $macro_area) / $core_area}] $spare_area]
exit [expr {$failures ? 1 : 0}]
