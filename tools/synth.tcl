# lbuf synthesis

# Arguments: the output folder, then the RTL files in order. A word -DNAME=VALUE sets a
# macro of the RTL instead, as read_rtl -define does.
set out [lindex $argv 0]
set rtl_files {}
set defines {}
foreach word [lrange $argv 1 end] {
  if {[string match -D* $word]} {
    lappend defines -define [string range $word 2 end]
  } else {
    lappend rtl_files $word
  }
}
source flow/settings.tcl
set_thread_count $threads
file mkdir $out

# Read the slow corner, cells first since they set the units, then the SRAM
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [list $cell_lef $sram_lef]
set_dont_use $synth_dont_use

# Keep every register of the source under its own name and polarity, so that the
# register-by-register checks can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach {option define} $defines {
  puts "synth: reading the RTL with $define"
}
read_rtl -top lbuf {*}$defines {*}$rtl_files
link_design

# Keep the instantiated clock gates, some of which are always enabled in a given mode
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Read the grade's clocks and the functional constraints with the layout's north port
# targets. Each read_sdc starts a fresh interpreter, so the three files are read as one.
set constraints $out/constraints.sdc
set channel [open $constraints w]
puts $channel "source $clock_description"
if {[info exists synth_clock_gate_min_bits]} {
  puts $channel "set ::synthesis_clock_gating 1"
}
puts $channel "source $func_sdc"
if {$flow_targets ne ""} {
  puts $channel "source $flow_targets"
}
close $channel
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $constraints

# Infer clock gates on registers with a load enable, where a revision asks for them.
# The gates' test enable is tied off here and joined to scan_en at the scan swap.
if {[info exists synth_clock_gate_min_bits]} {
  set except {}
  if {[info exists synth_clock_gate_except] && [llength $synth_clock_gate_except]} {
    set except [list -except $synth_clock_gate_except]
  }
  set_clock_gating -cells $clock_gate_master -min_bits $synth_clock_gate_min_bits {*}$except
}

# Synthesize
synthesize -effort $synth_effort -stages $out/stages
report_results
report_checks -path_delay max -group_path_count 5 > $out/checks.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/lbuf.v

# Count cells as sign-off does: all of them, and those that are neither buffers nor ties
set cells 0
set logic 0
set channel [open $out/cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count name]} {
    incr cells $count
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_tie* $name]} {
      incr logic $count
    }
  }
}
close $channel
set channel [open $out/cell_count.txt w]
puts $channel "synth_cells $cells"
puts $channel "logic_cells $logic"
close $channel
puts "synth: $cells cells, $logic without buffers and ties"
