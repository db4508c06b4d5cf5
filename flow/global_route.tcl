# lbuf global route

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the clock tree stage at both corners, with the tree built and the north port targets
read_corner_views
read_db $build/cts/lbuf.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/route/reports
file mkdir $reports

# Count the overflow of the last route, and its worst places in squares of 100 um, from
# its congestion report
proc read_congestion {file} {
  set overflow 0
  set places {}
  if {![file exists $file]} {
    return [list 0 {}]
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set over [expr {$usage - $capacity}]
      incr overflow $over
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      dict incr places [list $direction [expr {100 * int($x / 100)}] [expr {100 * int($y / 100)}]] $over
    }
  }
  close $channel
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $places]
  return [list $overflow [lrange $ranked 0 19]]
}

# Route signals on Metal2 to Metal5, first on every track to see whether the die has
# room, then with the reserves that keep the lower layers open for pin access. The
# reserves speed up the detailed route and are no limit of the die, so the first route
# decides.
set_routing_layers -signal $signal_layers
file delete -force $reports/congestion_tracks.rpt $reports/congestion.rpt
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -allow_congestion -congestion_report_file $reports/congestion_tracks.rpt
lassign [read_congestion $reports/congestion_tracks.rpt] track_overflow
puts "global_route: overflow $track_overflow on every track"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Repair hold, and setup if it fails, on the global routes
# The constraints are read again once the routes are estimated, because the port budgets
# count from the register nearest the mean clock arrival, which was chosen without wires.
estimate_parasitics -global_routing
read_constraints
report_stage $reports unrepaired
global_route -start_incremental

# Repair slew, load and fanout where the global routes show them. A long net that the
# placement estimate kept under the limit, such as test_mode to the SRAM capture gates,
# is buffered here.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts "global_route: $electrical slew, load and fanout violations on the global routes"
if {$electrical > 0} {
  repair_design
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, then place the diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
set antenna_left [check_antennas -report_file $reports/antenna.rpt]
puts "global_route: $antenna_left antenna violations left for the detailed route"

# Write the overflow above the reserves and its worst places
lassign [read_congestion $reports/congestion.rpt] overflow places
set channel [open $reports/hot_spots.rpt w]
puts $channel [format "%-12s %8s %8s %10s" direction x_um y_um overflow]
foreach {place over} $places {
  puts $channel [format "%-12s %8d %8d %10d" {*}$place $over]
}
close $channel
puts "global_route: overflow $overflow above the reserves, on every track $track_overflow; worst places in $reports/hot_spots.rpt"

# Count the nets that cross each SRAM pin channel at its two mouths and its middle, by
# layer, from the guides. The horizontal layers carry the channel's wires.
set cuts {}
set srams [sram_instances]
foreach column {{0 1 2 3 4} {5 6 7 8 9}} {
  set boxes [lmap bank $column { [lindex $srams $bank] getBBox }]
  set boxes [lsort -integer -index 0 [lmap box $boxes { list [$box yMin] [$box yMax] [$box xMin] [$box xMax] }]]
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    lassign [lindex $boxes $index] bottom top left right
    set above [lindex [lindex $boxes [expr {$index + 1}]] 0]
    if {$above - $top < 40 * $dbu} continue
    set tracks 0
    foreach layer {Metal3 Metal5} {
      set tracks [expr {$tracks + int(double($above - $top) / $dbu / 0.42 * (1 - [dict get $route_adjustments $layer]))}]
    }
    foreach x [list [expr {$left + 10 * $dbu}] [expr {($left + $right) / 2}] [expr {$right - 10 * $dbu}]] {
      lappend cuts [list $x $top $above $tracks]
    }
  }
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal3 Metal5}} continue
    set box [$guide getBox]
    foreach cut $cuts {
      lassign $cut x top above
      if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] >= $top && [$box yMax] <= $above} {
        dict set crossing $cut $layer [$net getName] 1
      }
    }
  }
}
set channel_report [open $reports/channels.rpt w]
puts $channel_report [format "%-16s %8s %8s %8s %8s %8s" channel x_um Metal3 Metal5 tracks use_pct]
foreach cut $cuts {
  lassign $cut x top above tracks
  set counts {}
  foreach layer {Metal3 Metal5} {
    lappend counts [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
  }
  set use [expr {100.0 * [tcl::mathop::+ {*}$counts] / $tracks}]
  set name [format "y %.0f-%.0f" [expr {double($top) / $dbu}] [expr {double($above) / $dbu}]]
  puts $channel_report [format "%-16s %8.0f %8d %8d %8d %8.0f" $name [expr {double($x) / $dbu}] {*}$counts $tracks $use]
  puts [format "global_route: channel %s at x %.0f: %d nets on Metal3, %d on Metal5, %d tracks (%.0f%%)" \
    $name [expr {double($x) / $dbu}] {*}$counts $tracks $use]
}
close $channel_report

# Time with the global routes
estimate_parasitics -global_routing
report_stage $reports global
report_north $reports global targets
report_checks -path_delay min -group_path_count 5 -scenes fast > $reports/global.hold_fast.rpt
set worst [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global_route: setup %.3f ns, hold %.3f ns" $worst $hold]

# Stop ahead of the detailed route when the die lacks tracks or setup is missed by more
# than the detailed route and extraction usually give back
if {$track_overflow > 0 || $worst < -$route_setup_tolerance} {
  save_stage $build/route global_failed
  error "global_route: not ready for the detailed route (overflow $track_overflow on every track, setup [format %.3f $worst] ns); see $reports"
}
save_stage $build/route global
