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

# port budgets, derived from the top's in the specification's physical part: the top's budget
# plus the top's own wire and buffer delay to the partition's pin
[[timing.port]]
name = ["stream*"]
modes = ["func"]
input_ns = [0.010, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["axi*"]
modes = ["func"]
input_ns = [0.020, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["desc*", "xlat*", "flush*", "drain*", "commit*"]
modes = ["func"]
input_ns = [0.040, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["scan*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# in shift the top reaches the stream, fabric and spine pins through the same buffers, wires and registers
[[timing.port]]
name = ["stream*"]
modes = ["shift"]
input_ns = [0.010, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["axi*"]
modes = ["shift"]
input_ns = [0.020, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["desc*", "xlat*", "flush*", "drain*", "commit*"]
modes = ["shift"]
input_ns = [0.040, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.first_stage_q", "u_reset_sync_core.second_stage_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the level's own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.first_stage_q", "u_reset_sync_ring.second_stage_q"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through the level's own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_channel_ring_node.core_up_q"]
reason = "the core's up level, a register that follows the core reset alone, tells the ring side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_ring_node.snap_ack_q", "u_channel_ring_node.snap_req_q", "u_channel_ring_node.write_ack_q", "u_channel_ring_node.write_req_q"]
reason = "request and acknowledge of the two held-data handshakes between the ring and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_channel_ring_node.snap_data_q", "u_channel_ring_node.write_data_q", "u_channel_ring_node.write_is_asid_q"]
reason = "held data, stable while its request is up and captured only after the synchronized request"

# power activity of the workload run, from its steady four-channel window
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
