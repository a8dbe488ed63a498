# Rosetown-ECR, the specification's limits for the 1.0 GHz grade of the block rosetown_ecr
# The grade runs the core clock at one eighth of an 8.0 Gb/s pin rate. Everything else is as in the 850 MHz block.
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

# SRAM power estimates, scaled from the 850 MHz figures by 1000/850
[power]
macro_mw = { fakeram7_128x64 = 1.18, fakeram_256x64 = 1.76, fakeram7_2048x39 = 2.94 }

# Functional mode: core 1.0 GHz, register port 200 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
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
# The neighbour keeps its share of the cycle: 530 ps and 470 ps of 1.176 ns are 45% and 40%, or 450 ps and 400 ps.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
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

# The grade takes the 850 MHz block's place in the chip, so it keeps its outline
[[goal]]
figure = "die_area_um2"
max = 43800
