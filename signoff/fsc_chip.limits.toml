# Hamburgo-FSC print-bar fire scheduler, one flat level with its pad ring
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; the bar is twice that, since synthesis settings move the count by half
cells = 64000

[limits]
# 2% at 1.25 times the full-coverage power; static drop is linear in current, so 1.6% at the workload's power
ir_drop_pct = 1.6

# The supply grid may use the top metals. Signals route on Metal1 to Metal5: the
# bond pads are the die's ports on TopMetal2, so the goals below bound the signal
# wire length on the two top metals instead of a top_layer, which counts ports.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# longest bound on a crossing or an asynchronous input
max_delay_ns = 8.0

# scan shift: every clock pad at 25 MHz, each keeping its own uncertainty
[[timing.clock]]
name = ["img_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ring_clk", "tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# head link: divided core clock and its forwarded copy
[[timing.clock]]
name = ["head_clk*"]
modes = ["func", "mbist"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["img_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# core clock, 117.5 MHz
[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# scan data on the shared image and head-link pads
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["img_*"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["head_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "mbist"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# throughput: a full-coverage line of 2,048 drops at the top line rate
[[goal]]
figure = "bench_line_cycles"
max = 2304

# no signal or clock wire on the grid's layers
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# outline at 53% utilization: cells, macros and the monitor keep-out of the
# first full layout (1.95 mm2) over a 1,880 x 1,960 um core, with the pad ring
[[goal]]
figure = "die_area_um2"
max = 6970000
