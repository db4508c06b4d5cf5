# Window data budget beyond the layout

# Raise the window data output delay to 90% of the core period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 6.569 [get_ports {win_data[*]}]
