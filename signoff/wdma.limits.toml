# Dunnage-WDMA top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                      # twice the top's own estimate of 35,000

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

# 21 mV (3%) per rail at 1.25 times the virus power; static drop scales with current,
# so at the virus power the levels share 2.4%: 1.9% for the top, 0.5% for the partition
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# port budgets by interface, functional mode
[[timing.port]]
name = ["stream*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["axi*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["cmd*", "iommu*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# tester budget in scan shift, 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# one 64-byte line per cycle per channel, lowest channel, steady state
[[goal]]
figure = "bench_line_rate_pct"
min = 99.5

# the die outline that 63% partition utilization gives, 476.39 x 340.47 um (1.40:1), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 162200
