# lbuf routed layout: repair of the last slew and load violations

# The repairs before routing judge loads on the global routes' estimate, and a detailed
# route can come out longer: on the base laid out for release 1.5 one slew buffer drove
# 304 fF of extracted wire against its 300 fF limit. This stage times the routed layout
# on its extracted wires at sign-off's RC corners, as the final stage does, and gives
# each buffer or inverter that drives a net over its slew or load limit the next larger
# cell of its kind. It then legalizes the placement, takes the wires off the nets of every
# cell that changed or moved, routes them again and checks the result. A layout without
# a violation is left as it is, and anything that the stage cannot repair stops it.

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_views
read_db $build/route/lbuf.odb
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/route/reports
set folder $build/route/eco
file mkdir $folder

# Time the routed layout as the final stage does
puts "route_eco: parasitics [stage_parasitics $folder]"
read_constraints 0
set_propagated_clock [all_clocks]
set violations [limit_violations $reports/eco_before.rpt]
puts "route_eco: [llength $violations] slew, load and fanout violations on the routed layout"
if {![llength $violations]} {
  puts "route_eco: the routed layout is left as it is"
  exit
}

# Give each violating net's driver the next larger cell of its kind
set sizes {1 2 4 8 16}
set resized {}
foreach violation $violations {
  lassign $violation kind pin net_name limit value
  if {$kind eq "fanout"} {
    error "route_eco: $pin drives more pins than its limit, which this stage does not repair"
  }
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "route_eco: net $net_name of the $kind violation at $pin has no driving cell"
  }
  if {$driver in $resized} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] || [lsearch $sizes $size] < 0
      || [lsearch $sizes $size] == [llength $sizes] - 1} {
    error "route_eco: [$driver getName] ($master) drives $net_name over its $kind limit and has no larger cell of its kind"
  }
  set larger ${family}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
  puts "route_eco: [$driver getName] from $master to $larger, $kind $value against $limit on $net_name"
  replace_cell [$driver getName] $larger
  lappend resized $driver
}

# Legalize, and route again every net of a cell that changed or moved
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
set changed $resized
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
    if {$inst ni $changed} {
      lappend changed $inst
    }
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
    lappend nets $net
  }
}
puts "route_eco: [llength $resized] cells resized, [expr {[llength $changed] - [llength $resized]}] moved, [llength $nets] nets routed again"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock seconds]
detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set drvs [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
puts "route_eco: $drvs router violations and $antennas antenna violations after the repair"
if {$drvs || $antennas} {
  error "route_eco: the repaired layout has $drvs router violations and $antennas antenna violations"
}

# Check the repaired layout on its extracted wires
puts "route_eco: parasitics [stage_parasitics $folder]"
read_constraints 0
set_propagated_clock [all_clocks]
set left [limit_violations $reports/eco_after.rpt]
if {[llength $left]} {
  error "route_eco: [llength $left] violations left after the repair: $left"
}
puts "route_eco: no slew, load or fanout violation left"

# Replace the routed database and its report, which the final stage reads
set channel [open $reports/route.rpt w]
puts $channel "violations $drvs"
puts $channel "antenna_violations $antennas"
puts $channel "minutes [expr {([clock seconds] - $start) / 60}]"
puts $channel "eco_resized [llength $resized]"
close $channel
save_stage $build/route lbuf
