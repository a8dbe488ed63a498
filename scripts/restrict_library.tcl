# Restricted ASAP7 views, with whole cells removed so that the kit's decks still apply

# A drive strength below one fin ends in xpN (NAND2xp5, INVxp33, HAxp5).
# Fillers, taps and decaps stay, although FILLERxp5 carries the same suffix.
proc banned {cell} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        return 0
    }
    return [regexp {xp[0-9]+(_|$)} $cell]
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc brace_balance {line} {
    return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Liberty: drop each banned cell group up to its closing brace
proc restrict_liberty {source target} {
    set kept {}
    set removed {}
    set output {}
    set skipping 0
    set depth 0
    foreach line [split [read_text $source] \n] {
        if {$skipping} {
            incr depth [brace_balance $line]
            if {$depth <= 0} {
                set skipping 0
            }
            continue
        }
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            if {[banned $cell]} {
                lappend removed $cell
                set depth [brace_balance $line]
                set skipping [expr {$depth > 0}]
                continue
            }
            lappend kept $cell
        }
        lappend output $line
    }
    if {$skipping} {
        error "$source: cell group not closed at end of file"
    }
    if {[llength $kept] == 0} {
        error "$source: no cell left"
    }
    write_text $target [join $output \n]
    puts "[file tail $target]: [llength $kept] cells kept, [llength $removed] removed"
}

# LEF: drop each banned MACRO up to its END line
proc restrict_lef {source target} {
    set kept 0
    set removed 0
    set output {}
    set skipping ""
    foreach line [split [read_text $source] \n] {
        if {$skipping ne ""} {
            if {[regexp "^\\s*END\\s+$skipping\\s*\$" $line]} {
                set skipping ""
            }
            continue
        }
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
            if {[banned $cell]} {
                incr removed
                set skipping $cell
                continue
            }
            incr kept
        }
        lappend output $line
    }
    if {$skipping ne ""} {
        error "$source: MACRO $skipping not closed at end of file"
    }
    write_text $target [join $output \n]
    puts "[file tail $target]: $kept macros kept, $removed removed"
}

# Approved list: every Liberty cell, and the LEF's physical-only cells
# (fillers, decaps, taps) and blocks (the SRAM macros)
proc write_approved {target views} {
    set cells {}
    foreach view $views {
        set text [read_text $view]
        if {[string match *.lef $view]} {
            set macro ""
            foreach line [split $text \n] {
                if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                    continue
                }
                if {$macro ne "" && [regexp {^\s*CLASS\s+(CORE\s+SPACER|CORE\s+WELLTAP|BLOCK)\y} $line]} {
                    lappend cells $macro
                    set macro ""
                }
            }
        } else {
            foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
                lappend cells $cell
            }
        }
    }
    set cells [lsort -unique $cells]
    foreach cell $cells {
        if {[banned $cell]} {
            error "$cell is fractional-drive but would be approved"
        }
    }
    write_text $target "[join $cells \n]\n"
    puts "[file tail $target]: [llength $cells] approved cells"
}

lassign $argv command
switch -- $command {
    liberty {
        restrict_liberty [lindex $argv 1] [lindex $argv 2]
    }
    lef {
        restrict_lef [lindex $argv 1] [lindex $argv 2]
    }
    approved {
        write_approved [lindex $argv 1] [lrange $argv 2 end]
    }
    default {
        puts stderr "usage: restrict_library.tcl liberty|lef|approved ..."
        exit 2
    }
}
