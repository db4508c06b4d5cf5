# lbuf_4k sign-off limits: the derivative for lines of up to 4,096 pixels, with ten
# 512x64 SRAMs, from the specification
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

# load commands, 50% of the core period (the next stepping's budget)
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# window bus, 55% of the core period (the next stepping's budget)
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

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

# one 4,096-pixel line in one run: 512 strips and two cycles
[[goal]]
figure = "bench_line_cycles"
max = 514

# command to first strip without backpressure
[[goal]]
figure = "bench_max_first_strip_cycles"
max = 8

# outline at 46% starting utilization from the derivative's own scan-inserted netlist, twice as
# wide as tall: 3,049.2 by 1,524.6 um die
[[goal]]
figure = "die_area_um2"
min = 4648700
max = 4648900
