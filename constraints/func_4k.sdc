# lbuf_4k functional mode

# Read the base functional mode, whose clocks, uncertainty, drivers, derates, fill,
# register and scan ports and crossings the derivative keeps
source constraints/func.sdc

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Load commands, 50% of the core period
set load_inputs [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}]
set_input_delay {*}$core -max [period_share clk_core 0.50] $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max [period_share clk_core 0.50] [get_ports ld_cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_cmd_ready]

# Window bus, 55% of the core period
set_input_delay {*}$core -max [period_share clk_core 0.55] [get_ports win_ready]
set_input_delay {*}$core -min 0.0 [get_ports win_ready]
set window_outputs [get_ports {win_valid win_data[*]}]
set_output_delay {*}$core -max [period_share clk_core 0.55] $window_outputs
set_output_delay {*}$core -min 0.0 $window_outputs
