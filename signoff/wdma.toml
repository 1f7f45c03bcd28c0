include = "signoff/wdma.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wdma/synth.v"
def = "build/wdma/final.def"
gds = "build/wdma/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdma_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "wdma_channel"
lef = "build/wdma_channel/views/wdma_channel.lef"
gds = "build/wdma_channel/final.gds"
lib = { slow = "build/wdma_channel/views/wdma_channel_SS.lib", typical = "build/wdma_channel/views/wdma_channel_TT.lib", fast = "build/wdma_channel/views/wdma_channel_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi0_awlen", "axi0_awsize", "axi0_awburst", "axi0_wlast", "axi1_awlen", "axi1_awsize", "axi1_awburst", "axi1_wlast", "axi2_awlen", "axi2_awsize", "axi2_awburst", "axi2_wlast", "axi3_awlen", "axi3_awsize", "axi3_awburst", "axi3_wlast"]
reason = "every write is a single 64-byte INCR beat, so these AXI fields are fixed"
