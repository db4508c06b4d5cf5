# lbuf ECO revision port budgets
# The ECO revision moves the load commands to 50% and the window bus to 55% of the core
# period. This file is listed before the specification's limits in signoff/lbuf_eco.toml,
# so that these entries are the first to match the north ports and bind in the sdc check.

# load commands, 50% of the core period in the ECO revision
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# window bus, 55% of the core period in the ECO revision
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
