# lbuf north port targets for the layout flow

# Tighten the north ports to the budgets that the ECO revision will be signed off at
# (load commands 50%, window bus 55% of the core period). Read after the mode's own
# constraints, and only by the layout flow, so that the base revision is built with the
# margin that the ECO needs and is still judged at its own budgets.
source constraints/shares.tcl
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Load commands, 50% of the core period
set_input_delay {*}$core -max [period_share clk_core 0.50] [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}]
set_output_delay {*}$core -max [period_share clk_core 0.50] [get_ports ld_cmd_ready]

# Window bus, 55% of the core period
set_input_delay {*}$core -max [period_share clk_core 0.55] [get_ports win_ready]
set_output_delay {*}$core -max [period_share clk_core 0.55] [get_ports {win_valid win_data[*]}]
