include = "signoff/rosetown_ecr.limits.toml"
design = "build/$copy/design.json"
patience = 3

# Release 1.1 with functional ECO 3, the register-port reset mend: release 1.0's RTL with ECO 1's and ECO 3's patches
# in the patched copy build/eco3_eco1/src. eco1/bench_on_1_0 holds release 1.0's RTL with ECO 1's patched bench, for
# the failing case of the bench
[vars]
copy = "eco3_eco1/src"

# The patched sources' synthesis is the reference for equivalence, and the layout is ECO 3's on ECO 1's routed
# database, which is ECO 1's on release 1.0's
[files]
synth = "build/eco3_eco1/synth.v"
def = "build/eco3_eco1/final.def"
gds = "build/eco3_eco1/final.gds"

# Restricted views, built from the kit by 'make lib'
[platform]
lef = ["build/lib/asap7_tech_1x.lef", "build/lib/asap7sc7p5t_28_R_1x.lef", "build/lib/asap7sc7p5t_28_L_1x.lef", "build/lib/asap7sc7p5t_28_SL_1x.lef"]

[[corner]]
name = "SS"
lib = ["build/lib/asap7sc7p5t_*_SS.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7sc7p5t_*_TT.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7sc7p5t_*_FF.lib"]

[[mode]]
name = "func"
sdc = ["build/eco3_eco1/src/constraints/rosetown_ecr.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3_eco1/src/constraints/rosetown_ecr.sdc"]

# The kit ships an empty stub for the 128x64 and OR-on-write models for the others
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds the test controls at 0"

# Bits 110 to 127 of each list beat are zero by the beat format
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]",
         "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]",
         "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]",
         "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "the list beat format leaves bits 110 to 127 zero"

# Registers are 32-bit words on word addresses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word addresses, so the two byte-offset bits are ignored"

# Clock-domain crossings between clk_core and clk_reg, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_reg_file.xfer_ack"]
gated_by = ["u_reg_reset.stage2_n", "u_core_reset.stage2_n"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer; each leaves its domain through an AND with its own domain's reset synchronizer, inverted, so that it falls as that reset asserts (functional ECO 3)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_addr", "u_reg_port.xfer_we", "u_reg_port.xfer_wdata"]
reason = "held while the request is up and read in clk_core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
reason = "held while the acknowledge is up and read in clk_reg only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
modes = ["func"]
reason = "the core reset's synchronizer: asserted asynchronously, released on the second clk_core edge"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1_n", "u_reg_reset.stage2_n"]
modes = ["func"]
reason = "the register reset's synchronizer: asserted asynchronously, released on the second clk_reg edge"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset.stage2_n"]
to = ["u_reg_file.u_req_sync.stage1"]
modes = ["func"]
reason = "the register reset's assertion takes xfer_req low at the core's request synchronizer through the AND of functional ECO 3, so that a register port in reset sends no request; it enters clk_core through the two-flop synchronizer like the request itself"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_n"]
to = ["u_reg_port.u_ack_sync.stage1"]
modes = ["func"]
reason = "the core reset's assertion takes xfer_ack low at the register port's acknowledge synchronizer through the AND of functional ECO 3, so that a core in reset sends no acknowledge; it enters clk_reg through the two-flop synchronizer like the acknowledge itself"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_reg.stage1_n", "u_core_reset_reg.stage2_n"]
modes = ["func"]
reason = "the core reset's copy in clk_reg for the register port: asserted asynchronously, released on the second clk_reg edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "a reset's assertion passes through its synchronizer's asynchronous clear to the synchronous resets and clock-gate enables of its domain, and the core reset's copy in clk_reg reaches the register port's one sampling flop (core_seen_q) and reg_ack; the reset is held for at least four cycles of its clock, so every flop has settled by its release, which is synchronous"

# Functional ECO 1 on the routed database of release 1.0, then functional ECO 3 on ECO 1's, each placing its new
# cells in free sites
[frozen]
start = "build/rosetown_ecr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_4333_", "u_core_reset_reg.stage1_n$_DFF_PN0_", "u_core_reset_reg.stage2_n$_DFF_PN0_",
          "u_reg_port.core_seen_q$_DFF_P_", "u_reg_port.ack_prev_q$_DFF_P_"]
reason = "the ECO removes _4333_, the two-input NOR that drove reg_ack, for a three-input one that adds the core reset; its four new flops (the core reset synchronizer's two stages in clk_reg, core_seen_q and ack_prev_q) are new sinks of the clk_reg tree, clocked from a leaf net that the tree built; ECO 3 adds two AND cells in free sites beside the synchronizers and moves nothing"

[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
