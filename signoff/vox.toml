# Sign-off of the vox block
include = "signoff/vox.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/vox_synth.v"
def = "build/flow/final/vox.def"
gds = "build/flow/final/vox.gds"

[[mode]]
name = "func"
sdc = ["constraints/vox_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vox_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vox_bist.sdc"]

# scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their ports are stitched by location after the first placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk to clk flip-flops"

# simulation models with an injectable stuck bit; the fault selection
# package comes with the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the sustained full-density run gives the activity for power
[power]
workload = "test=workload"
