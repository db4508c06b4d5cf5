# lbuf low-power revision sign-off limits, from the specification
# The base block, outline, pins and memories at 137 MHz, with less power on the same workload.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells; size_ratio 1.0 makes it the ceiling itself
cells = 64000

[limits]
ir_drop_pct = 3.0
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input, under one core period
max_delay_ns = 7.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = ["clk_fill"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["clk_core", "clk_fill", "clk_reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# load commands, 40% of the core period
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# window bus, 45% of the core period
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# fill port, 45% of the fill period
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register port, 40% of the register period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# one 2,048-pixel line in one run: 256 strips and two cycles
[[goal]]
figure = "bench_line_cycles"
max = 258

# command to first strip without backpressure
[[goal]]
figure = "bench_max_first_strip_cycles"
max = 8

# the base's outline, 2,595.6 by 1,297.8 um, so that the revision fits the same slot
[[goal]]
figure = "die_area_um2"
min = 3368500
max = 3368600

# workload power at the typical corner, SRAMs included; the base gives 58.28 mW
[[goal]]
figure = "power_mw"
max = 56.0
