# Constraint check input with a known fault: the false path from the scan inputs stays, but the list that excepts
# its endpoints names scan_in[1] alone, so the first flops of the other seven chains are untimed and not excepted

source constraints/rosetown_ecr.sdc

set ::false_path_inputs [get_ports {scan_in[1]}]
