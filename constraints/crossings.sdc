# Crossings between clk_core and clk_reg

# The register request (xfer_req) is synchronized in clk_core, and its address and data are held while it is up.
# The bound keeps every bit within one core period of the request, so all are stable when the synchronized request
# is seen two edges later.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
# The four-phase handshake orders these transfers, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge (xfer_ack) is synchronized in clk_reg and the read data is held while it is up. The bound keeps
# the data within one register clock period of the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $reg_period
# Ordered by the same handshake, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
