# lbuf clocks at 137 MHz

# Functional periods in ns
set ::clock_periods {clk_core 7.299 clk_fill 10.0 clk_reg 20.0}

# Bound on every crossing and asynchronous input, under one core period
set ::crossing_bound 7.0
