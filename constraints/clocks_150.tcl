# lbuf clocks of the 150 MHz grade

# Functional periods in ns. Only the core clock differs from the base.
set ::clock_periods {clk_core 6.666 clk_fill 10.0 clk_reg 20.0}

# Bound on every crossing and asynchronous input, under one core period
set ::crossing_bound 6.5
