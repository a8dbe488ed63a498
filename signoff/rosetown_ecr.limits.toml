# Rosetown-ECR, the specification's limits for the block rosetown_ecr
kind = "block"
kit = "asap7"

# The specification plans about 50,000 placed cells. The size check's setting is twice that, because synthesis
# settings alone move the count by half; the cell count against the plan is reported apart from this check.
cells = 100000

# Setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw = { fakeram7_128x64 = 1.0, fakeram_256x64 = 1.5, fakeram7_2048x39 = 2.5 }

# Functional mode: core 850 MHz, register port 200 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Score and list streams, from the abutting neighbour
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports during shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and anything else
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# A 1,024-token batch of random scores at capacity 63, eight banks
[[goal]]
figure = "bench_batch_cycles"
max = 10000

# Outline at RTL freeze: a 1.6:1 rectangle at 52% starting utilization. The frozen design starts with 10,273 um2 of
# cells (flops at their scan size) and 11,974 um2 of macros, so the core is 22,247 / 0.52 = 42,783 um2, or
# 261.8 x 163.6 um on the row and site grid, and the die with a 1.08 um margin 264.0 x 165.8 um.
[[goal]]
figure = "die_area_um2"
max = 43800
