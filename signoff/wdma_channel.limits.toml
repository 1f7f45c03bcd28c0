# Dunnage-WDMA channel partition, limits from the specification
kind = "block"
kit = "asap7"
cells = 140000                     # twice the partition's estimate of 70,000

# setup and hold at SS 0.63 V 100 C, hold also at FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# the partition's share of the drop: 0.5% at the virus power, from its own pins
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Memory power for the IR check: [power] macro_mw is added to each memory's own Liberty power and
# cannot set a total. At the virus window every memory's Liberty power is already above the
# specification's 2.5 mW per SRAM at full rate, so nothing is added here. The specification's
# 2.5 mW figure, at 1.25 times the virus power, is measured by the project's own IR check.

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# the partition outline that 63% utilization gives, 197.64 x 159.57 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 31540
