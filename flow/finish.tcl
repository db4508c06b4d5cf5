# lbuf final layout

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the routed layout at both corners, against the sign-off budgets
read_corner_views
read_db $build/route/lbuf.odb
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
set reports $build/final/reports
file mkdir $reports

# Fill the rows with plain fill cells, since decap cells break the kit's Metal1 spacing,
# and join every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Check antennas and the router's count of violations
set antennas [check_antennas -report_file $reports/antenna.rpt]
set channel [open $build/route/reports/route.rpt]
set violations [lindex [regexp -inline {violations (\d+)} [read $channel]] 1]
close $channel
puts "finish: $violations router violations, $antennas antenna violations"

# Worst slack of one side at one corner
proc corner_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# Time each corner from the global routes, or with signoff_rc on the extracted wires at
# sign-off's RC corners. On the routed base the estimate missed sign-off's slack by up to
# 1.5 ns at single endpoints. The constraints are read again after extraction, so that
# the port delays count from the extracted tree's mean arrival.
if {$signoff_rc} {
  puts "finish: parasitics [stage_parasitics $reports]"
  read_constraints 0
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -global_routing
}
report_stage $reports final
set channel [open $reports/final.corners.rpt w]
foreach corner {slow fast} {
  report_checks -path_delay max -group_path_count 5 -scenes $corner > $reports/final.setup_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -scenes $corner > $reports/final.hold_$corner.rpt
  set setup [corner_slack max $corner]
  set hold [corner_slack min $corner]
  puts $channel "$corner setup $setup hold $hold"
  puts "finish: $corner corner, worst setup slack $setup ns, hold $hold ns"
}
close $channel
report_north $reports final base
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt

# Count the port nets that run far from their pin
report_port_nets $reports/port_nets.rpt final [list final [port_states [port_cells]]]

# Save the database, the DEF and the netlist without the fill cells
save_stage $build/final lbuf
write_verilog -remove_cells $fill_cells $build/final/lbuf.v
puts "saved: $build/final/lbuf.v"
