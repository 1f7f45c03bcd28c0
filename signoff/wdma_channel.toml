include = "signoff/wdma_channel.limits.toml"
design = "designs/wdma_channel.json"
patience = 3

[files]
synth = "build/wdma_channel/synth.v"
def = "build/wdma_channel/final.def"
gds = "build/wdma_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdma_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdma_channel_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the top's memories, simulated only, for the bench that tests the partition in place
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every write is a single 64-byte INCR beat, so these AXI fields are fixed"
