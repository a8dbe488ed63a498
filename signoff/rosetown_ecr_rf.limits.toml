# Rosetown-ECR, the specification's limits for the register-file derivative of the block rosetown_ecr
# Each heap bank keeps its heap levels in one two-port 128x64 register file instead of two single-port 128x64
# SRAMs, so the block has 13 macros. Everything else is as in the 850 MHz block.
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

# Macro power estimates. A register file does the reads and writes of the two 128x64 SRAMs that it replaces, on
# both ports in one cycle, so it takes their 1.0 mW each.
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x64 = 1.5, fakeram7_2048x39 = 2.5 }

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

# Outline: a 1.6:1 rectangle at 65% starting utilization, as the compact outline. The compact outline starts with
# about 10,120 um2 of cells (flops at their scan size); the macros come to 8 x 280.9 + 4 x 702.2 + 3,387.0 = 8,443 um2.
# The core is then 18,563 / 0.65 = 28,560 um2, or 213.8 x 133.6 um, and the die with the compact outline's
# margins about 216.0 x 135.8 um = 29,320 um2. The bound leaves room for about 3% more cells.
[[goal]]
figure = "die_area_um2"
max = 30000
