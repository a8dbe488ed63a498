# Spare cells for metal-only fixes, placed in clusters after global placement

source flow/settings.tcl
read_views SS
read_db $out_dir/3_2_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cell masters and the cluster's rows
set cluster_cells {}
foreach {kind count} $spare_cluster {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        puts "Error: spare cell $kind has no $spare_vt master"
        exit 1
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $kind $index $master]
    }
}
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt]
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$spare_vt]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach cell $cluster_cells {
    incr cluster_width [[lindex $cell 2] getWidth]
}
incr cluster_width [expr {[$tie_low getWidth] + [$tie_high getWidth]}]
set row_width [expr {int(ceil(double($cluster_width) / $spare_rows / $site_width)) * $site_width}]

# The cells are packed row by row, so the width grows until they fit in the cluster's rows
set cluster_masters [concat [list $tie_low $tie_high] [lmap cell $cluster_cells {lindex $cell 2}]]
while 1 {
    set level 0
    set x 0
    foreach master $cluster_masters {
        if {$x + [$master getWidth] > $row_width} {
            incr level
            set x 0
        }
        incr x [$master getWidth]
    }
    if {$level < $spare_rows} {
        break
    }
    incr row_width $site_width
}

# Rows by their bottom edge, and the fixed cells (taps) that a cluster must not cover
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Row under a span [x, x + width) at bottom edge y, if the span is free of fixed cells
proc free_row {y x width} {
    global rows_at fixed_boxes
    if {![dict exists $rows_at $y]} {
        return NULL
    }
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
            if {[dict exists $fixed_boxes $y]} {
                foreach span [dict get $fixed_boxes $y] {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                        return NULL
                    }
                }
            }
            return $row
        }
    }
    return NULL
}

# Lower-left corner of the nearest free cluster site to a point, searched outward over rows and sites
proc cluster_site {x y} {
    global core rows_at row_height site_width row_width spare_rows spare_search dbu
    set core_x [$core xMin]
    set core_y [lindex [lsort -integer [dict keys $rows_at]] 0]
    set best {}
    set best_distance [expr {$spare_search * $dbu}]
    set row_count [expr {int($spare_search * $dbu / $row_height)}]
    set site_count [expr {int($spare_search * $dbu / $site_width)}]
    set base_row [expr {int(round(double($y - $core_y) / $row_height))}]
    set base_site [expr {int(round(double($x - $core_x) / $site_width))}]
    for {set row_step -$row_count} {$row_step <= $row_count} {incr row_step} {
        set bottom [expr {$core_y + ($base_row + $row_step) * $row_height}]
        set dy [expr {abs($bottom - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        for {set site_step -$site_count} {$site_step <= $site_count} {incr site_step 4} {
            set left [expr {$core_x + ($base_site + $site_step) * $site_width}]
            set distance [expr {$dy + abs($left - $x)}]
            if {$distance >= $best_distance} {
                continue
            }
            set free 1
            for {set level 0} {$level < $spare_rows} {incr level} {
                if {[free_row [expr {$bottom + $level * $row_height}] $left $row_width] eq "NULL"} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $left $bottom]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Cluster centres: a grid over the core, then one at the registers of each unit where late fixes are likeliest
set centres {}
set pitch_x [expr {[lindex $spare_pitch 0] * $dbu}]
set pitch_y [expr {[lindex $spare_pitch 1] * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch_y))}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list grid \
            [expr {[$core xMin] + int(([$core dx] / double($columns)) * ($column + 0.5))}] \
            [expr {[$core yMin] + int(([$core dy] / double($lines)) * ($line + 0.5))}]]
    }
}
foreach {label patterns} $spare_hot_spots {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                incr count
                incr sum_x $x
                incr sum_y $y
                break
            }
        }
    }
    if {$count == 0} {
        puts "Error: no registers match the spare hot spot $label"
        exit 1
    }
    lappend centres [list $label [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clusters: each centre takes the nearest free site, and one that lands near an earlier cluster is dropped
set clusters {}
set min_gap [expr {$spare_min_gap * $dbu}]
foreach centre $centres {
    lassign $centre label x y
    set site [cluster_site $x $y]
    if {$site eq ""} {
        puts [format "Spares: no free site within %.0f um of %s centre (%.1f, %.1f)" $spare_search $label \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
    }
    lassign $site left bottom
    set near 0
    foreach cluster $clusters {
        if {abs([lindex $cluster 1] - $left) + abs([lindex $cluster 2] - $bottom) < $min_gap} {
            set near 1
            break
        }
    }
    if {$near} {
        continue
    }
    foreach level [lrange {0 1 2 3 4 5} 0 [expr {$spare_rows - 1}]] {
        set row [free_row [expr {$bottom + $level * $row_height}] $left $row_width]
        dict lappend fixed_boxes [expr {$bottom + $level * $row_height}] [list $left [expr {$left + $row_width}]]
    }
    lappend clusters [list $label $left $bottom]
}

# Cells of each cluster, row by row from its lower-left corner. Inputs go to the cluster's tie cells (set and
# reset pins high, the rest low, clocks included) and outputs stay open.
set cluster_index 0
set spare_count 0
foreach cluster $clusters {
    lassign $cluster label left bottom
    set tag [format "%s%02d" $spare_prefix $cluster_index]
    set level 0
    set x $left
    set placed {}
    foreach cell [concat [list [list tielo 0 $tie_low] [list tiehi 0 $tie_high]] $cluster_cells] {
        lassign $cell kind index master
        if {$x + [$master getWidth] > $left + $row_width} {
            incr level
            set x $left
        }
        set y [expr {$bottom + $level * $row_height}]
        set row [free_row $y $left $row_width]
        if {$row eq "NULL"} {
            set row [lindex [dict get $rows_at $y] 0]
        }
        set inst [odb::dbInst_create $block $master ${tag}_[string tolower $kind]_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set placed $kind $index $inst
        set x [expr {$x + [$master getWidth]}]
    }
    set low [odb::dbNet_create $block ${tag}_tie_low]
    set high [odb::dbNet_create $block ${tag}_tie_high]
    [[dict get $placed tielo 0] findITerm L] connect $low
    [[dict get $placed tiehi 0] findITerm H] connect $high
    foreach {kind instances} $placed {
        if {$kind in {tielo tiehi}} {
            continue
        }
        foreach {index inst} $instances {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                $iterm connect [expr {[$mterm getName] in {SETN RESETN} ? $high : $low}]
            }
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            incr spare_count
        }
    }
    foreach inst [list [dict get $placed tielo 0] [dict get $placed tiehi 0]] {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "Spares: cluster %s (%s) at (%.3f, %.3f)" $tag $label [expr {double($left) / $dbu}] \
        [expr {double($bottom) / $dbu}]]
    incr cluster_index
}
global_connect

# Reach: every register's distance to its nearest cluster
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest -1
    foreach cluster $clusters {
        set distance [expr {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
puts [format "Spares: %d clusters, %d spare cells and %d tie cells, farthest register %.1f um from a cluster (%s), reach %.1f um" \
    [llength $clusters] $spare_count [expr {2 * [llength $clusters]}] [expr {double($worst) / $dbu}] $worst_name $spare_reach]
if {$worst > $spare_reach * $dbu} {
    puts "Error: a register lies beyond the spare cells' reach"
    exit 1
}

set supply_grid_check 0
source flow/check_supply.tcl

write_db $out_dir/3_2_spares.odb
write_def $out_dir/3_2_spares.def
