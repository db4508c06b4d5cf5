# lbuf functional mode

# Periods of the grade's clocks and their shares
source constraints/shares.tcl

# Clocks
dict for {clock period} $::clock_periods {
  create_clock -name $clock -period $period [get_ports $clock]
}

# Uncertainty, 3% of each period for setup
foreach clock [dict keys $::clock_periods] {
  set_clock_uncertainty -setup [period_share $clock 0.03] [get_clocks $clock]
}
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_fill clk_reg}]

# Test mode is off in functional mode, so clock gates and reset synchronizers work normally
set_case_analysis 0 [get_ports test_mode]

# Shift is held off too. The layout flow sets scan_free to leave it open, so that it
# repairs hold on the shift paths as well.
if {![info exists ::scan_free] || !$::scan_free} {
  # Shift is disabled in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fill [at_mean_arrival clk_fill]
set reg [at_mean_arrival clk_reg]

# Load commands, 40% of the core period
set load_inputs [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}]
set_input_delay {*}$core -max [period_share clk_core 0.40] $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max [period_share clk_core 0.40] [get_ports ld_cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_cmd_ready]

# Window bus, 45% of the core period
set_input_delay {*}$core -max [period_share clk_core 0.45] [get_ports win_ready]
set_input_delay {*}$core -min 0.0 [get_ports win_ready]
set window_outputs [get_ports {win_valid win_data[*]}]
set_output_delay {*}$core -max [period_share clk_core 0.45] $window_outputs
set_output_delay {*}$core -min 0.0 $window_outputs

# Fill port, 45% of the fill period
set fill_inputs [get_ports {fill_valid fill_data[*] fill_eol}]
set_input_delay {*}$fill -max [period_share clk_fill 0.45] $fill_inputs
set_input_delay {*}$fill -min 0.0 $fill_inputs
set_output_delay {*}$fill -max [period_share clk_fill 0.45] [get_ports fill_ready]
set_output_delay {*}$fill -min 0.0 [get_ports fill_ready]

# Register port, 40% of the register period
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max [period_share clk_reg 0.40] $register_inputs
set_input_delay {*}$reg -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max [period_share clk_reg 0.40] $register_outputs
set_output_delay {*}$reg -min 0.0 $register_outputs

# Scan ports, on the clock of their chain: chains 0 to 5 core, 6 fill, 7 register
set chains {clk_core {0 1 2 3 4 5} clk_fill {6} clk_reg {7}}
dict for {clock numbers} $chains {
  set clock_arrival [at_mean_arrival $clock]
  set period [get_property [get_clocks $clock] period]
  foreach number $numbers {
    set_input_delay {*}$clock_arrival -max [expr {0.4 * $period}] [get_ports "scan_in\[$number\]"]
    set_input_delay {*}$clock_arrival -min 0.0 [get_ports "scan_in\[$number\]"]
    set_output_delay {*}$clock_arrival -max [expr {0.4 * $period}] [get_ports "scan_out\[$number\]"]
    set_output_delay {*}$clock_arrival -min 0.0 [get_ports "scan_out\[$number\]"]
  }
}
# Scan is held off in this mode: a scan input reaches only the scan data pin of the first
# flop of its chain, and a scan output repeats a register whose own paths are timed. The
# shift mode times both.
set_false_path -from [get_ports {scan_in[*]}]
# Same reason as above, for the chain ends
set_false_path -to [get_ports {scan_out[*]}]

# Crossings between clocks. The three clocks are asynchronous. Every crossing goes
# through a two-flop synchronizer or carries a word that is held stable until a
# synchronized flag says it may be read, so only the skew between its bits counts.
# Each bound stays under one core period, which is below every source and destination period.

# Fill FIFO Gray write pointer into the core side, and the FIFO words read under it
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_fill] -to [get_clocks clk_core]
# Same paths as the bound above: the receiving synchronizer or the pointer handshake makes hold irrelevant
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]

# Gray read pointer and reset flags back to the fill side
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fill]
# Same paths as the bound above, which end in a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# Register request and its held address and data into the core domain
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same paths as the bound above: the request is synchronized and the words stay stable while it is high
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge and held read data back to the register port
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same paths as the bound above: the acknowledge is synchronized and the read data stays stable while it is high
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Resets are asserted asynchronously and released through a synchronizer in each domain
set resets [get_ports {rst_core_n rst_fill_n rst_reg_n}]
if {[info exists ::synthesis_clock_gating] && $::synthesis_clock_gating} {
  # Synthesis gates no register whose reset or test bypass it cannot time, so for
  # inferred clock gates it times these inputs on the core clock instead
  set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n rst_fill_n rst_reg_n test_mode scan_en}]
} else {
  set_max_delay -ignore_clock_latency $::crossing_bound -from $resets
  # Same paths as the bound above: assertion is asynchronous and release is retimed by the synchronizer
  set_false_path -hold -from $resets
}
