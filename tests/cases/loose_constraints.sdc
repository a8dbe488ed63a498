# Constraint check input with known faults: an exception on a port that does not exist, and the register
# clock taken away, which leaves the register port's flops and outputs untimed

source constraints/rosetown_ecr.sdc

set_false_path -from [get_ports reg_strobe]
delete_clock [get_clocks clk_reg]
