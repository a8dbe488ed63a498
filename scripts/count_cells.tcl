# Cells, flops and area of a flat netlist, by unit

lassign $argv lib_dir netlist

proc read_text {path} {
    set channel [open $path r]
    set data [read $channel]
    close $channel
    return $data
}

# Cell areas from the LEF sizes
set area [dict create]
foreach lef [glob $lib_dir/*.lef] {
    set macro ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set area $macro [expr {$width * $height}]
            set macro ""
        }
    }
}

proc add {unit key value} {
    global units
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
}

set text [regsub -all {/\*.*?\*/} [read_text $netlist] ""]
set units [dict create]
set missing {}
foreach {match type name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $text] {
    if {$type eq "module"} {
        continue
    }
    set name [string trimleft $name \\]
    if {![regexp {^(g_bank\[[0-9]+\]\.u_bank|u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        set unit "(top)"
    }
    if {![dict exists $area $type]} {
        lappend missing $type
        continue
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 flops 0 macros 0 area 0.0 macro_area 0.0}
    }
    if {[string match fake* $type]} {
        add $unit macros 1
        add $unit macro_area [dict get $area $type]
        continue
    }
    add $unit cells 1
    if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
        add $unit flops 1
    }
    add $unit area [dict get $area $type]
}
if {[llength $missing]} {
    puts stderr "no LEF size for: [lsort -unique $missing]"
    exit 1
}
if {[dict size $units] == 0} {
    puts stderr "$netlist: no instances found"
    exit 1
}

set totals {cells 0 flops 0 macros 0 area 0.0 macro_area 0.0}
puts [format "%-22s %8s %8s %10s %7s %11s" unit cells flops "area um2" macros "macro um2"]
foreach unit [lsort -dictionary [dict keys $units]] {
    set row [dict get $units $unit]
    puts [format "%-22s %8d %8d %10.1f %7d %11.1f" $unit {*}[lmap key {cells flops area macros macro_area} {dict get $row $key}]]
    foreach key {cells flops macros area macro_area} {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
    }
}
puts [format "%-22s %8d %8d %10.1f %7d %11.1f" total {*}[lmap key {cells flops area macros macro_area} {dict get $totals $key}]]
