# lbuf global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the stitched design with the north port targets
read_views
read_db $build/scan/stitch.odb
read_constraints
set_dont_use $dont_use_place

# Place for timing and routes from scratch. The placer leaves the netlist alone: its own
# repair strings the reset and scan enable nets into chains of dozens of buffers.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
puts "global: [release_placement_guides] placement regions and density bounds released"

# Build the trees of test_mode and scan_en from their sinks' places. Both nets hold still
# in operation and reach across the die, and the port buffering and the repairs pass over
# test_mode under its case analysis, which left it unbuffered to 25 clock gates.
foreach port $static_tree_ports {
  build_static_tree $port
}

# Build a tree on the core reset too. The repairs string its 5,345 reset pins into a
# chain of some 60 buffers, whose length decides the recovery margin at the far banks.
set reset_trees [build_reset_trees]
read_constraints

# Buffer the other ports, then repair slew, load and fanout, and setup
estimate_parasitics -placement
buffer_ports
set_max_transition $place_max_slew [current_design]
repair_design
repair_timing -setup

# Legalize as detailed placement does, with the port cells movable
set reports $build/place/reports
file mkdir $reports
detailed_placement
improve_placement
estimate_parasitics -placement
set ports [port_cells]
set before [port_states $ports]

# Fix each port's first cell beside its pin. Left movable, the legalizations here and
# after the clock tree push port cells up to 370 um into the die, since the north band
# is full.
set missed [place_port_cells $ports $port_cell_reach]
puts "global: [llength $missed] port cells found no free site within $port_cell_reach um of their pin"
detailed_placement
improve_placement
estimate_parasitics -placement
set after [port_states $ports]

# Take back each move that leaves a path through the cell with less slack than before
# and than the floor, then check the others again. A cell that goes back is fixed where
# legalization puts it, so that it drifts no farther.
set returned {}
for {set round 1} {$round <= 3} {incr round} {
  set back {}
  foreach {bterm inst} $ports {
    if {$inst in {clock shared} || [$inst getPlacementStatus] ne "FIRM"} continue
    set was [lindex [dict get $before [$bterm getName]] 2]
    set now [lindex [dict get $after [$bterm getName]] 2]
    if {$now ne "INF" && $now < $port_cell_slack && ($was eq "INF" || $now < $was)} {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[lindex [dict get $before [$bterm getName]] 3]
      lappend back [$bterm getName]
      lappend returned $inst
    }
  }
  puts "global: round $round, [llength $back] port cells go back for slack: $back"
  if {![llength $back]} break
  detailed_placement
  estimate_parasitics -placement
  set after [port_states $ports]
}
foreach inst $returned {
  fix_port_cell $inst
}
report_port_nets $reports/port_nets.rpt global [list movable $before fixed $after]

# Size the trees again on their legal places, with the case analysis lifted, and check
# them after the repairs
set trees [concat $static_tree_ports $reset_trees]
foreach port $static_tree_ports {
  unset_case_analysis [get_ports $port]
}
set added 0
foreach name $trees {
  keep_tree $name 0
  incr added [size_tree $name]
  keep_tree $name 1
}
if {$added} {
  detailed_placement
  estimate_parasitics -placement
}
foreach name $trees {
  check_tree $name
}
set tree_violations 0
foreach violation [limit_violations $reports/global.tree_limits.rpt] {
  if {[regexp "^([join $trees |])(_tree_|$)" [lindex $violation 2]]} {
    puts "global: tree net [lindex $violation 2] breaks its [lindex $violation 0] limit at [lindex $violation 1]"
    incr tree_violations
  }
}
if {$tree_violations} {
  error "global: $tree_violations slew, load or fanout violations on the trees"
}
puts "global: no slew, load or fanout violation on the trees after the repairs"
read_constraints
estimate_parasitics -placement

# Report
report_stage $reports global
report_north $reports global targets
save_stage $build/place global
