# lbuf detailed placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the global placement with the north port targets
read_views
read_db $build/place/global.odb
read_constraints
set_dont_use $dont_use_place

# Add the spare cell islands, which the legalization below puts into rows
source flow/spares.tcl

# Legalize and check
detailed_placement
improve_placement
check_placement -verbose
set reports $build/place/reports
report_spares $reports

# Report against the targets, then against the sign-off budgets
estimate_parasitics -placement
report_stage $reports detail
report_north $reports detail targets
read_constraints 0
estimate_parasitics -placement
report_north $reports detail base
save_stage $build/place lbuf

# Estimate congestion from a global route, which is not saved
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
