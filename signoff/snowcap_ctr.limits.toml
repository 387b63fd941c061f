# Snowcap-CTR: the specification's limits for the flat block
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# register-port clock, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# channelizer, north edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# decoder, south edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# register port on its own clock, west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# clocks, resets and static test pins
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan shift: tester budgets of 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload: 66.5 Msym/s in aggregate
[[goal]]
figure = "bench_msym_per_s"
min = 66.5

# outline of the area-recovered block: a core of 4:1, the die at most 2.72 mm2
[[goal]]
figure = "die_area_um2"
max = 2720000
