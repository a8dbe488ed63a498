# Asynchronous resets

# rst_core_n is asserted at any time and released through the core reset synchronizer, whose first stage takes the
# metastability. Its delay is bounded to one core period so that assertion reaches every flop within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# The synchronizer resolves the release, so no hold relation to any clock edge exists.
set_false_path -hold -from [get_ports rst_core_n]

# rst_reg_n is asynchronous to clk_reg in the same way and is bounded to one register clock period.
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $reg_period
# The register reset synchronizer resolves the release, so no hold relation exists.
set_false_path -hold -from [get_ports rst_reg_n]
