# Sign-off of the compact derivative: the 1.0 GHz block's RTL, netlist,
# constraints and modes in its own outline, with release 1.4's pins moved
# with the centre gap
include = "signoff/vox-compact.limits.toml"
name = "vox-compact"
design = "design.json"

# Both clocks are divided from one root, and axi_clk rises on every second
# rising edge of clk, so the paths between them are timed as synchronous.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/vox-compact/flow/synth/vox_synth.v"
def = "build/vox-compact/flow/final/vox.def"
gds = "build/vox-compact/flow/final/vox.gds"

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

[[allow]]
what = "constant_output"
names = ["bev_tag[0]", "bev_tag[1]", "bev_tag[2]"]
reason = "a beat's first channel is a multiple of 8, so the low three tag bits are always zero"

[[allow]]
what = "unread_input"
names = ["pt_data[43]", "pt_data[44]", "pt_data[45]", "pt_data[46]", "pt_data[47]"]
reason = "the return flag is not used by the datapath, and bits 47:44 of a point are reserved"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored"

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
