# lbuf scan shift mode

# Crossing bound of the grade
source constraints/shares.tcl

# Clocks, the 25 MHz scan clock on every clock port
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fill -period 40.0 [get_ports clk_fill]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_fill clk_reg}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_fill clk_reg}]

# Shift selects the scan input of every flip-flop
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and passes each raw reset pin around its synchronizer
set_case_analysis 1 [get_ports test_mode]
# The resets are held inactive while the chains shift, since an active reset would clear
# the chains. Their delays below stay for the port budget only.
set_case_analysis 1 [get_ports {rst_core_n rst_fill_n rst_reg_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays, 40% of the shift period from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fill [at_mean_arrival clk_fill]
set reg [at_mean_arrival clk_reg]

# Core domain ports
set core_inputs [get_ports {rst_core_n ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start win_ready}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {ld_cmd_ready win_valid win_data[*]}]
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fill domain ports
set fill_inputs [get_ports {rst_fill_n fill_valid fill_data[*] fill_eol}]
set_input_delay {*}$fill -max 16.0 $fill_inputs
set_input_delay {*}$fill -min 0.0 $fill_inputs
set_output_delay {*}$fill -max 16.0 [get_ports fill_ready]
set_output_delay {*}$fill -min 0.0 [get_ports fill_ready]

# Register domain ports
set register_inputs [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 16.0 $register_inputs
set_input_delay {*}$reg -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 16.0 $register_outputs
set_output_delay {*}$reg -min 0.0 $register_outputs

# Scan enable and test mode reach every domain
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 16.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$fill -max 16.0 -add_delay $test_inputs
set_input_delay {*}$fill -min 0.0 -add_delay $test_inputs
set_input_delay {*}$reg -max 16.0 -add_delay $test_inputs
set_input_delay {*}$reg -min 0.0 -add_delay $test_inputs

# Scan chains, on the clock of their domain: chains 0 to 5 core, 6 fill, 7 register
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max 16.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_input_delay {*}$fill -max 16.0 [get_ports {scan_in[6]}]
set_input_delay {*}$fill -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$reg -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max 16.0 $core_chains
set_output_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$fill -max 16.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fill -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$reg -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clocks. No chain mixes domains, so shift needs no common timing
# between the clock ports. The functional crossings stay bounded as in functional mode.

# Fill FIFO pointer and words into the core side
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_fill] -to [get_clocks clk_core]
# Same paths as the bound above: no shift path crosses from the fill domain
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]

# Read pointer and reset flags back to the fill side
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fill]
# Same paths as the bound above: no shift path crosses into the fill domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# Register request, address and data into the core domain
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same paths as the bound above: no shift path crosses from the register domain
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge and read data back to the register port
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same paths as the bound above: no shift path crosses into the register domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
