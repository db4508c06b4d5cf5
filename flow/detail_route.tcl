# lbuf detailed route

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the global routes with the tree built, so that the router sees the slack of each net
read_views
read_db $build/route/global.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set reports $build/route/reports
file mkdir $reports

# Route on Metal2 to Metal5; Metal1 serves the cell pins only
set start [clock seconds]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations after [expr {([clock seconds] - $start) / 60}] minutes"

# Check antennas on the drawn wires, and repair what is left with diodes and another route
set antennas [check_antennas -report_file $reports/antenna_routed.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/antenna_routed.rpt]
}
puts "detail_route: $violations violations, $antennas antenna violations"
set channel [open $reports/route.rpt w]
puts $channel "violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel "minutes [expr {([clock seconds] - $start) / 60}]"
close $channel

save_stage $build/route lbuf
