include = "signoff/rosetown_ecr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rosetown_ecr/synth.v"
def = "build/rosetown_ecr/final.def"
gds = "build/rosetown_ecr/final.gds"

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
sdc = ["constraints/rosetown_ecr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosetown_ecr.sdc"]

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
