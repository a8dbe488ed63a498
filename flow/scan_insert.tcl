# Scan flops: every flop but the reset synchronizers' becomes its scan twin, with scan_en on its SE pin

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # DFFASRHQN (asynchronous reset) has no scan twin and stays, as it should in the reset synchronizers
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }
    # The scan twin has more pins, so the flop is rebuilt under the same name on the same nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
        error "[$inst getName] is a plain flop after the scan swap"
    }
}

# The rebuilt flops come after the grid's global connection
global_connect
