include = "signoff/rosetown_ecr_rf.limits.toml"
design = "build/eco3_rf/src/design.json"
patience = 3

# The register-file derivative: release 1.1's function with one two-port register file per heap bank in place of the
# two single-port SRAMs, 13 macros, laid out at 850 MHz in a smaller outline with spare cells, from the patched copy
# build/rf/src (Rosetown-ECR plan, section "Register-file derivative"), then functional ECO 3 in metal alone on its
# spare cells, with ECO 3's patch in the copy build/eco3_rf/src (the same plan, section "Functional ECO 3:
# register-port reset mend"). Equivalence is proved against that copy's synthesis. -D layout=NAME reads another build
# folder's layout, for trials
[vars]
layout = "eco3_rf"

[files]
synth = "build/eco3_rf/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

# Restricted views, built from the kit by 'make lib' in the copy. The 128x64 SRAM's view is only there so that the
# frozen check can read release 1.1's final DEF.
[platform]
lef = ["build/rf/lib/asap7_tech_1x.lef", "build/rf/lib/asap7sc7p5t_28_R_1x.lef", "build/rf/lib/asap7sc7p5t_28_L_1x.lef", "build/rf/lib/asap7sc7p5t_28_SL_1x.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"]

[[corner]]
name = "SS"
lib = ["build/rf/lib/asap7sc7p5t_*_SS.lib"]

[[corner]]
name = "TT"
lib = ["build/rf/lib/asap7sc7p5t_*_TT.lib"]

[[corner]]
name = "FF"
lib = ["build/rf/lib/asap7sc7p5t_*_FF.lib"]

[[mode]]
name = "func"
sdc = ["build/eco3_rf/src/constraints/rosetown_ecr.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3_rf/src/constraints/rosetown_ecr.sdc"]

# The kit's model of the register file has other ports than its LEF and Liberty, and it ships OR-on-write models for
# the others
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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
reason = "a reset's assertion passes through its synchronizer's asynchronous clear to the synchronous resets and clock-gate enables of its domain and to the heap register files' read and write enables, which it holds low, and the core reset's copy in clk_reg reaches the register port's one sampling flop (core_seen_q) and reg_ack; the reset is held for at least four cycles of its clock, so every flop has settled by its release, which is synchronous"

# The derivative takes the 850 MHz block's place in a smaller outline: its ports and their order on each edge are
# release 1.1's
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pin_order"]
reason = "the register-file derivative keeps release 1.1's ports and their order on each edge, so that the neighbours' wiring keeps its order; the pins move with the smaller edges"
