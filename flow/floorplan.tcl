# Floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/settings.tcl
read_physical_views
read_views SS
read_verilog $out_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Core size from the synthesized area, with every flop counted at its scan twin's size
set scan_master [[ord::get_db] findMaster $scan_area_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.054
set row_height 0.270
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]

# The slot memory lies turned along the north edge, so no macro sets a height beyond the utilization's
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros

# Side of the macro that its signal pins lie on, as placed
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

# Distance to move a coordinate by, under one step, to put it on a track grid's first pattern in x or y, and the step
proc track_shift {grid axis coordinate} {
    lassign [$grid getGridPattern$axis 0] origin count step
    list [expr {($origin - $coordinate) % $step}] $step
}

# Shifts that put the first signal pin's centre on a track of its layer, and across it on a track of the layer
# above, so that the router can reach every pin along its layer or by a via from above
proc pin_track_shift {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$::block findTrackGrid $layer]
    set above [$::block findTrackGrid [[$layer getUpperLayer] getUpperLayer]]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [concat [track_shift $above X $x] [track_shift $grid Y $y]]
    }
    concat [track_shift $grid X $x] [track_shift $above Y $y]
}

# Puts a macro's lower-left corner on the placement grid at (x, y) with its pins towards the side given, then moves
# it by less than one track so that its pins lie on tracks. At the right or top edge of the core it moves inwards.
proc place_facing {inst x y side orientations} {
    global core_left core_bottom core_right core_top site_width row_height dbu
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    foreach orientation $orientations {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        if {[pin_side $inst] ne $side} {
            continue
        }
        lassign [pin_track_shift $inst] shift_x step_x shift_y step_y
        set box [$inst getBBox]
        if {([$box xMax] + $shift_x) / double($dbu) > $core_right + 1e-6} {
            set shift_x [expr {$shift_x - $step_x}]
        }
        if {([$box yMax] + $shift_y) / double($dbu) > $core_top + 1e-6} {
            set shift_y [expr {$shift_y - $step_y}]
        }
        set left [expr {$x + double($shift_x) / $dbu}]
        set bottom [expr {$y + double($shift_y) / $dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
        lassign [pin_track_shift $inst] shift_x step_x shift_y step_y
        if {$shift_x != 0 || $shift_y != 0} {
            error "[$inst getName]: its pins are off their tracks by ($shift_x, $shift_y) nm"
        }
        $inst setPlacementStatus FIRM
        return
    }
    error "[$inst getName]: no orientation of $orientations puts its pins $side"
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# Slot memory turned along the north edge, centred under the stream pins, its pins facing south to the streamer
set slot_memory [macros_of fakeram7_2048x39]
if {[llength $slot_memory] != 1} {
    error "expected one slot memory, found [llength $slot_memory]"
}
set slot_memory [lindex $slot_memory 0]
set slot_length [height_of $slot_memory]
set slot_depth [width_of $slot_memory]
set slot_left [expr {($core_left + $core_right - $slot_length) / 2}]
set slot_bottom [expr {$core_top - $slot_depth - $row_height}]
place_facing $slot_memory $slot_left $slot_bottom south {R90 R270 MXR90 MYR90}
set slot_bottom [expr {[[$slot_memory getBBox] yMin] / double($dbu)}]

# Four columns across the core, each under its lane group. Macro widths are no whole number of sites, so
# neighbours on the grid cannot abut: they keep a full channel.
set channel_step [expr {ceil($macro_channel / $site_width) * $site_width}]
set columns 4
set columns_right $core_right
set column_pitch [expr {floor(($columns_right - $core_left + $channel_step) / $columns / $site_width) * $site_width}]

# Token tables along the south edge, one at the west side of each column, with their pins facing east into it
set tables [macros_of fakeram_256x64]
if {[llength $tables] != $columns} {
    error "expected $columns token tables, found [llength $tables]"
}
set column 0
foreach table $tables {
    place_facing $table [expr {$core_left + $column * $column_pitch}] $core_bottom east {MY R180}
    incr column
}
set tables_top [expr {[[[lindex $tables 0] getBBox] yMax] / double($dbu)}]

# Heap banks in the four columns, two rows: bank g above bank g+4. Each bank's pair faces each other across the
# bank logic, the first mirrored so that its west pins turn east. The outer macros stand flush with the core's west
# edge and with the slot memory's channel.
set bank_macros [macros_of fakeram7_128x64]
set heap_width [width_of [lindex $bank_macros 0]]
set heap_height [height_of [lindex $bank_macros 0]]
set bank_gap [expr {$column_pitch - $channel_step - 2 * $heap_width}]
if {$bank_gap < $macro_channel} {
    error "bank logic gap of $bank_gap um is under $macro_channel um"
}
set upper_bottom [expr {$slot_bottom - $macro_channel - $heap_height}]
set lower_bottom [expr {($upper_bottom - $heap_height + $tables_top) / 2}]
if {$upper_bottom - $lower_bottom - $heap_height < $macro_channel || $lower_bottom - $tables_top < $macro_channel} {
    error "bank rows leave a channel under $macro_channel um"
}
for {set bank 0} {$bank < 2 * $columns} {incr bank} {
    set pair {}
    foreach inst $bank_macros {
        if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> owner] && $owner == $bank} {
            lappend pair $inst
        }
    }
    if {[llength $pair] != 2} {
        error "bank $bank has [llength $pair] heap macros"
    }
    set column [expr {$bank % $columns}]
    set bottom [expr {$bank < $columns ? $upper_bottom : $lower_bottom}]
    set left [expr {$core_left + $column * $column_pitch}]
    set right [expr {$column == $columns - 1 ? $columns_right : $left + $column_pitch - $channel_step}]
    set right [expr {$core_left + floor(($right - $heap_width - $core_left) / $site_width) * $site_width}]
    place_facing [lindex $pair 0] $left $bottom east {MY R180}
    place_facing [lindex $pair 1] $right $bottom west {R0 MX}
}

# Every row beside a macro keeps a tap, since macros stand flush with the core edge or leave 14 um
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep-outs at channel mouths
# Cells crowding the ends of a channel between macros block its wires, so each end gets a soft blockage.
set placed_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# A channel is a gap with no macro inside it; the 1 nm margin keeps the neighbours' own edges out
proc channel_is_clear {x1 y1 x2 y2} {
    foreach inst $::placed_macros {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 * $::dbu - 1 && [$box xMax] > $x1 * $::dbu + 1 && [$box yMin] < $y2 * $::dbu - 1 && [$box yMax] > $y1 * $::dbu + 1} {
            return 0
        }
    }
    return 1
}

foreach first $placed_macros {
    set a [$first getBBox]
    foreach second $placed_macros {
        set b [$second getBBox]
        set gap_x [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
        set gap_y [expr {([$b yMin] - [$a yMax]) / double($dbu)}]
        set low_y [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
        set high_y [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
        set low_x [expr {max([$a xMin], [$b xMin]) / double($dbu)}]
        set high_x [expr {min([$a xMax], [$b xMax]) / double($dbu)}]
        set x1 [expr {[$a xMax] / double($dbu)}]
        set x2 [expr {[$b xMin] / double($dbu)}]
        if {$gap_x > 0 && $high_y > $low_y && [channel_is_clear $x1 $low_y $x2 $high_y]} {
            create_blockage -region [list $x1 [expr {$high_y - $mouth_depth}] $x2 $high_y] -soft
            create_blockage -region [list $x1 $low_y $x2 [expr {$low_y + $mouth_depth}]] -soft
        }
        set y1 [expr {[$a yMax] / double($dbu)}]
        set y2 [expr {[$b yMin] / double($dbu)}]
        if {$gap_y > 0 && $high_x > $low_x && [channel_is_clear $low_x $y1 $high_x $y2]} {
            create_blockage -region [list [expr {$high_x - $mouth_depth}] $y1 $high_x $y2] -soft
            create_blockage -region [list $low_x $y1 [expr {$low_x + $mouth_depth}] $y2] -soft
        }
    }
}

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_insert.tcl
set supply_grid_check 1
source flow/check_supply.tcl

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
