# Thunderbird-RFE: the specification's limits for the level rfe
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each supply rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# AXI clock, divided by two from clk outside the block
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel inputs, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 20

# stitched outputs, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 20

# interrupt, on the AXI clock
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift, half the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# six 512x64 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 900600

# 50,000 lines per second at 120 MHz
[[goal]]
figure = "bench_line_cycles"
max = 2400

# last pixel in to last stitched pixel out, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# window close to new delays, within the line blanking
[[goal]]
figure = "bench_max_update_cycles"
max = 352

# outline fixed at RTL freeze: core 2,113.44 x 1,409.94 um (53% starting
# utilization, aspect 1.499) in a die of 2,153.76 x 1,455.30 um
[[goal]]
figure = "die_area_um2"
min = 3134300
max = 3134400
