# Holds netlists and layouts to the approved cell list

proc read_text {path} {
    set channel [open $path r]
    set data [read $channel]
    close $channel
    return $data
}

# Verilog: every instance whose type is not a module of the same file
proc netlist_instances {path} {
    set text [regsub -all {//[^\n]*} [read_text $path] ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    set modules {}
    foreach {match name} [regexp -all -inline {\ymodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] {
        lappend modules $name
    }
    set keywords {module endmodule input output inout wire reg logic assign supply0 supply1 tri wand wor parameter localparam defparam}
    set instances {}
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {[regexp {^(?:endmodule\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> type name]} {
            if {$type in $keywords || $type in $modules} {
                continue
            }
            lappend instances [string trim $name] $type
        }
    }
    return $instances
}

# DEF: the COMPONENTS section, read line by line because layouts run to tens of megabytes
proc layout_instances {path} {
    set channel [open $path r]
    set instances {}
    set count -1
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> count]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name type]} {
            lappend instances $name $type
        }
    }
    close $channel
    if {$count < 0} {
        error "$path: no COMPONENTS section"
    }
    if {[llength $instances] / 2 != $count} {
        error "$path: read [expr {[llength $instances] / 2}] of $count components"
    }
    return $instances
}

lassign $argv approved_file
set files [lrange $argv 1 end]
if {[llength $files] == 0} {
    puts stderr "usage: check_cells.tcl APPROVED.txt FILE.v|FILE.def ..."
    exit 2
}
set approved [dict create]
foreach cell [split [string trim [read_text $approved_file]]] {
    dict set approved $cell 1
}
if {[dict size $approved] == 0} {
    puts stderr "$approved_file: empty approved list"
    exit 2
}

set failed 0
foreach path $files {
    if {[string match *.def $path]} {
        set instances [layout_instances $path]
    } else {
        set instances [netlist_instances $path]
    }
    if {[llength $instances] == 0} {
        puts "FAIL $path: no instances found"
        set failed 1
        continue
    }
    set banned [dict create]
    foreach {name type} $instances {
        if {![dict exists $approved $type]} {
            dict lappend banned $type $name
        }
    }
    if {[dict size $banned] == 0} {
        puts "PASS $path: [expr {[llength $instances] / 2}] instances, all on the approved list"
        continue
    }
    set failed 1
    puts "FAIL $path: [dict size $banned] cell types outside the approved list"
    dict for {type names} $banned {
        puts "  $type: [llength $names] instances, such as [lindex $names 0]"
    }
}
exit $failed
